#!/bin/bash
# Sequential equivalence of one mutated RTL module with the unmutated one
# Usage: bash tools/mutant_equivalence.sh NAME, from the project's root
set -eo pipefail

name=$1
budget=${EQUIV_BUDGET_S:-1800}
cpus=${CPUS:-0-3}

# Mutants: the module compared, the engine, the file and the edit, and for
# the step engine the registers apart, those that must be quiet and the bits
# that stay at 0. The bad_ entries change what the ports show and must come
# out as differences. A mutant inside the converter can be compared at its
# own module or, under the name ending in _convert, at the whole converter.
case $name in
  top3)
    top=soe_lane_ctrl; engine=eqcheck; file=rtl/lane/soe_lane_ctrl.sv
    old='| (hold_b_address & {8{hold_write_b}})'
    new="| ({1'b0, hold_b_address[6:0] & {7{hold_write_b}}})" ;;
  bad_top3)
    top=soe_lane_ctrl; engine=eqcheck; file=rtl/lane/soe_lane_ctrl.sv
    old='| (hold_b_address & {8{hold_write_b}})'
    new="| ({hold_b_address[7:1] & {7{hold_write_b}}, 1'b0})" ;;
  lane106)
    top=soe_lane_ctrl_b_pins; engine=pdr; file=rtl/lane/soe_lane_ctrl.sv
    old='assign b_write = (b_hit && own_load) ||'
    new="assign b_write = (1'b1 && own_load) ||" ;;
  bad_lane106)
    top=soe_lane_ctrl_b_pins; engine=pdr; file=rtl/lane/soe_lane_ctrl.sv
    old='assign b_enable = (b_hit && own_load)'
    new="assign b_enable = (1'b1 && own_load)" ;;
  lane97)
    top=soe_type_convert; engine=step; file=rtl/lane/soe_type_convert.sv
    old=$'    if (!rst_n) begin\n      count_addr <= 8\'hff;\n    end else if (start) begin'
    new=$'    if (start) begin'
    apart="count_addr"; quiet="busy head_valid spare_valid count_valid step_valid" ;;
  bad_lane97)
    top=soe_type_convert; engine=step; file=rtl/lane/soe_type_convert.sv
    old="      count_addr <= first_word - 8'd1;"
    new="      count_addr <= first_word - 8'd2;"
    apart="count_addr"; quiet="busy head_valid spare_valid count_valid step_valid" ;;
  lane5)
    top=soe_type_convert; engine=pdr; file=rtl/lane/soe_convert_pack.sv
    old='if (even_valid[r] && !odd_valid[r]) begin'
    new='if (r == 0 || (even_valid[r] && !odd_valid[r])) begin' ;;
  lane7|lane8)
    top=soe_array_merge_reads; engine=pdr; file=rtl/lane/soe_array_merge.sv
    old='gallop_more_q <= gallop_more_q & (gallop_next_index < last_index_q[gallop_side_q]);'
    new="gallop_more_q <= 1'b1;" ;;
  bad_lane7)
    top=soe_array_merge_reads; engine=pdr; file=rtl/lane/soe_array_merge.sv
    old='other_index[s] = (gallop_next_index < last_index_q[s]) ? gallop_next_index : last_index_q[s];'
    new='other_index[s] = gallop_next_index;' ;;
  lane27)
    top=soe_type_convert_writes; engine=eqcheck; file=rtl/lane/soe_type_convert.sv
    old=$'    if (!rst_n || start) begin\n      pack_valid <= 1\'b0;'
    new=$'    if (!rst_n || start) begin\n      pack_valid <= 1\'b1;' ;;
  bad_lane27)
    top=soe_type_convert_writes; engine=eqcheck; file=rtl/lane/soe_type_convert.sv
    old='    pack_take <= take;'
    new="    pack_take <= take + 6'd1;" ;;
  lane106_pack|lane106_convert)
    top=soe_convert_pack_writes; engine=pdr; file=rtl/lane/soe_convert_pack.sv
    old=$'      if (even_valid[r] && !odd_valid[r]) begin\n        trailing = 1\'b1;'
    new=$'      if (r == 7) begin\n        trailing = 1\'b1;\n      end\n      if (even_valid[r] && !odd_valid[r]) begin\n        trailing = 1\'b1;' ;;
  bad_lane106_pack|bad_lane106_convert)
    top=soe_convert_pack_writes; engine=pdr; file=rtl/lane/soe_convert_pack.sv
    old='if (even_valid[r] && !odd_valid[r]) begin'
    new='if (r == 7 || (even_valid[r] && !odd_valid[r])) begin' ;;
  top18_window|top18_convert)
    top=soe_convert_window; engine=pdr; file=rtl/lane/soe_convert_window.sv
    old='assign reached[s][8 * k + m] = below | earlier | (at[k] & covers[m]);'
    new="assign reached[s][8 * k + m] = ((s == 0 && k == 0 && m == 3) ? 1'b1 : below) | earlier | (at[k] & covers[m]);"
    zero="convert.step_bound[8:1]" ;;
  bad_top18_window|bad_top18_convert)
    top=soe_convert_window; engine=pdr; file=rtl/lane/soe_convert_window.sv
    old='assign reached[s][8 * k + m] = below | earlier | (at[k] & covers[m]);'
    new="assign reached[s][8 * k + m] = ((s == 1 && k == 0 && m == 3) ? 1'b1 : below) | earlier | (at[k] & covers[m]);"
    zero="convert.step_bound[8:1]" ;;
  *)
    echo "mutant_equivalence: no mutant $name"; exit 4 ;;
esac
case $name in
  *_convert) top=soe_type_convert_writes; engine=eqcheck ;;
esac
engine=${ENGINE:-$engine}

# eqcheck refuses a path through a symbolic link, so the work folder is
# taken by its real path. Each engine has its own, so that two engines can
# run on one mutant side by side.
mkdir -p build/mutant_equivalence
work=$(realpath build/mutant_equivalence)/$name.$engine
rm -rf "$work"
mkdir -p "$work"

# Two copies of the RTL, one with the edit
for side in golden candidate; do
  mkdir -p "$work/$side"
  cp -r rtl "$work/$side/rtl"
done
python3 - "$work/candidate/$file" "$old" "$new" <<'EOF'
import sys
path, old, new = sys.argv[1:]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"mutant_equivalence: the edit does not match exactly once in {path}")
open(path, "w").write(text.replace(old, new))
EOF
diff -r "$work/golden/rtl" "$work/candidate/rtl" || true

# Word-level references of both, with the proof wrappers
for side in golden candidate; do
  root=$work/$side
  taskset -c "$cpus" gatesyn ref --top "$top" --threads 4 --json "$root/ref.json" -o "$root/ref.v" \
    "$root/rtl/common/soe_pkg.sv" $(ls "$root"/rtl/common/*.sv | grep -v soe_pkg) "$root"/rtl/lane/*.sv \
    tests/equivalence/*.sv > "$root/ref.log" 2>&1 || { tail -20 "$root/ref.log"; exit 4; }
done

if [ "$engine" = eqcheck ]; then
  # Gate netlists with every register named after the net it drives, so
  # that the two sides pair by name. eqcheck takes no x in the candidate,
  # so the candidate's x constants are set to 0.
  mkdir -p "$work/gates"
  for side in golden candidate; do
    undef=""
    [ "$side" = candidate ] && undef="setundef -zero;"
    taskset -c "$cpus" yosys -q -p "read_json $work/$side/ref.json; hierarchy -top $top; techmap; $undef opt_clean; write_json $work/$side/gates.json"
    python3 - "$work/$side/gates.json" "$work/$side/named.json" <<'EOF'
import json
import re
import sys

source, target = sys.argv[1:]
anonymous = re.compile(r"^[$_]")
design = json.load(open(source))
for module in design["modules"].values():
    owners = {}
    for net, entry in module["netnames"].items():
        if anonymous.match(net):
            continue
        for offset, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                owners.setdefault(bit, []).append((len(net), net, offset))
    cells = {}
    for cell_name, cell in module["cells"].items():
        label = cell_name
        if "dff" in cell["type"].lower() and cell["connections"]["Q"][0] in owners:
            _, net, offset = min(owners[cell["connections"]["Q"][0]])
            label = f"q.{net}.{offset}"
        while label in cells:
            label += "_"
        cells[label] = cell
    module["cells"] = cells
json.dump(design, open(target, "w"))
EOF
    taskset -c "$cpus" yosys -q -p "read_json $work/$side/named.json; write_verilog -noattr -noexpr $work/gates/$side.v"
  done

  cat > "$work/job.yaml" <<EOF
input_paths:
  - ['gates/golden.v']
  - ['gates/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
mode: reset
reset: {rst_n: 0}
reset_cycles: 2
unset_registers: coupled
fine_cells: both
clock: ['clk']
threads: 4
budget_wall_s: $budget
report_json: 'report.json'
trace_vcd: 'difference.vcd'
log_file: 'eqcheck.log'
EOF
  cd "$work"
  status=0
  taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1 || status=$?
  grep -h "Verdict:" run.log || tail -20 run.log
elif [ "$engine" = step ]; then
  # Induction over a register correspondence, for a mutant whose register
  # differs until it is next written, where eqcheck and ABC's pdr gave no
  # answer. The registers of the miter pair by name. Every pair outside
  # $apart is taken as equal, and each pair in it must be equal or find the
  # golden's registers in $quiet all at 0. The golden's register bits in
  # $zero, each given as NAME[HIGH:LOW], must be 0 as well. Under that, one
  # step must keep the outputs, the next states of the pairs and the
  # condition itself. The condition holds at the start of zeros, so it holds
  # in every cycle.
  cd "$work"
  cp golden/ref.json golden.json
  cp candidate/ref.json candidate.json
  cat > miter.ys <<EOF
read_json golden.json
rename $top golden
read_json candidate.json
rename $top candidate
miter -equiv -flatten -make_assert golden candidate miter
hierarchy -top miter
flatten
setundef -zero
opt_clean
dffunmap
write_json miter.json
EOF
  taskset -c "$cpus" yosys -q miter.ys
  python3 - miter.json step.json $apart -- $quiet -- $zero <<'EOF'
import json
import re
import sys

arguments = sys.argv[1:]
source, target = arguments[:2]
first = arguments.index("--")
second = arguments.index("--", first + 1)
apart, quiet, zero = arguments[2:first], arguments[first + 1:second], arguments[second + 1:]
design = json.load(open(source))
module = design["modules"]["miter"]
nets = module["netnames"]
cells = module["cells"]

# Registers by the nets they drive, on each side
anonymous = re.compile(r"^[$_]")
owners = {}
for net, entry in nets.items():
    if net[:5] in ("gold.", "gate.") and not anonymous.match(net[5:]) and "$" not in net:
        for offset, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                owners.setdefault(bit, []).append((len(net), net, offset))
register = {"gold.": {}, "gate.": {}}
following = {}
for cell in cells.values():
    if cell["type"] != "$dff":
        continue
    for q, d in zip(cell["connections"]["Q"], cell["connections"]["D"]):
        following[q] = d
        if q not in owners:
            sys.exit("step: a register drives no named net")
        _, net, offset = min(owners[q])
        register[net[:5]][(net[5:], offset)] = q
pairs = sorted(register["gold."])
if pairs != sorted(register["gate."]):
    sys.exit("step: the registers do not pair one to one by name")
print(f"step: {len(pairs)} register bits paired, apart: {' '.join(apart) or 'none'}, zero: {' '.join(zero) or 'none'}")

# The candidate reads the golden's registers, but for those apart
shared = {register["gate."][p]: register["gold."][p] for p in pairs if p[0] not in apart}
for cell in cells.values():
    for pin, bits in cell["connections"].items():
        if cell["port_directions"].get(pin) == "input":
            cell["connections"][pin] = [shared.get(bit, bit) for bit in bits]
following = {q: shared.get(d, d) for q, d in following.items()}

top = max(bit for entry in nets.values() for bit in entry["bits"] if isinstance(bit, int))


def fresh():
    global top
    top += 1
    return [top]


def width(value):
    return format(value, "032b")


def add(kind, connections, parameters):
    directions = {pin: "output" if pin == "Y" else "input" for pin in connections}
    cells[f"$step${len(cells)}"] = {"hide_name": 1, "type": kind, "parameters": parameters, "attributes": {},
                                    "port_directions": directions, "connections": connections}


def operator(kind, a, b=None):
    y = fresh()
    if b is None:
        add(kind, {"A": a, "Y": y}, {"A_SIGNED": "0", "A_WIDTH": width(len(a)), "Y_WIDTH": width(1)})
    else:
        add(kind, {"A": a, "B": b, "Y": y}, {"A_SIGNED": "0", "B_SIGNED": "0", "A_WIDTH": width(len(a)),
                                             "B_WIDTH": width(len(b)), "Y_WIDTH": width(1)})
    return y


def check(kind, label, a):
    nets[label] = {"hide_name": 0, "bits": a, "attributes": {}}
    add(kind, {"A": a, "EN": ["1"]}, {})


# Next states of the pairs, a check for each register
by_net = {}
for p in pairs:
    if p[0] not in apart:
        by_net.setdefault(p[0], []).append(p)
for net, members in sorted(by_net.items()):
    check("$assert", "next_equal." + net, operator("$eq", [following[register["gold."][p]] for p in members],
                                                   [following[register["gate."][p]] for p in members]))


# The condition on the pairs apart, assumed now and checked next
def state(side, names, next_state):
    bits = []
    for name in names:
        field = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
        if field:
            name, high, low = field.group(1), int(field.group(2)), int(field.group(3))
            chosen = nets[side + name]["bits"][low:high + 1]
        else:
            chosen = nets[side + name]["bits"]
        for bit in chosen:
            bits.append(following[bit] if next_state else shared.get(bit, bit))
    return bits


for next_state, kind in ((False, "$assume"), (True, "$assert")):
    idle = operator("$logic_not", state("gold.", quiet, next_state)) if quiet else ["0"]
    for name in apart:
        equal = operator("$eq", state("gold.", [name], next_state), state("gate.", [name], next_state))
        check(kind, f"apart_{'next' if next_state else 'now'}.{name}", operator("$logic_or", equal, idle))
    for name in zero:
        check(kind, f"zero_{'next' if next_state else 'now'}.{name}",
              operator("$logic_not", state("gold.", [name], next_state)))

# The registers go, so that their outputs are free in the step
module["cells"] = {name: cell for name, cell in cells.items() if cell["type"] != "$dff"}
json.dump(design, open(target, "w"))
EOF
  cat > step.ys <<EOF
read_json step.json
hierarchy -top miter
opt -fast
sat -prove-asserts -set-assumes -show-public -timeout $budget miter
EOF
  taskset -c "${cpus%%[-,]*}" yosys step.ys > step.log 2>&1 || true
  grep -h "Solving problem\|SAT proof finished" step.log || tail -5 step.log
  if grep -q "no model found: SUCCESS" step.log; then
    status=0
  elif grep -q "model found: FAIL" step.log; then
    status=1
    { grep -E '^ +\\(next_equal|apart_next|zero_next|trigger)' step.log || true; } | awk '$2 != ($1 == "\\trigger" ? 0 : 1) {print "step: fails at " $1}'
  else
    status=2
  fi
else
  # eqcheck gave no answer on these within 15 minutes, so the miter of the
  # two references goes to ABC's property-directed reachability. Every
  # register of both sides starts at 0, and every input is free in every
  # cycle, reset included. The x constants, which lie alike on both sides,
  # are set to 0, because the miter's option to pass over the golden's x
  # reads a 0 as an x in a two-valued proof and then compares nothing.
  cp "$work/golden/ref.json" "$work/golden.json"
  cp "$work/candidate/ref.json" "$work/candidate.json"
  cat > "$work/prove.sby" <<EOF
[options]
mode prove

[engines]
abc pdr

[script]
read_json golden.json
rename $top golden
read_json candidate.json
rename $top candidate
miter -equiv -flatten -make_assert golden candidate miter
hierarchy -top miter
flatten
setundef -zero
setundef -init -zero

[files]
golden.json
candidate.json
EOF
  cd "$work"
  status=0
  taskset -c "${cpus%%[-,]*}" timeout "$budget" sby -f prove.sby > sby.log 2>&1 || status=$?
  { grep -h "summary\|DONE" sby.log || true; } | tail -6
  case $status in
    0) ;;
    2) status=1 ;;
    *) status=2 ;;
  esac
fi

case $status in
  0) echo "mutant_equivalence: $name changes no output of $top" ;;
  1)
    if [ "$engine" = step ]; then
      echo "mutant_equivalence: the step fails for $name, so it is not shown equal to $top"
    else
      echo "mutant_equivalence: $name differs from $top at its ports"
    fi ;;
  2) echo "mutant_equivalence: no answer for $name within $budget s" ;;
  *) echo "mutant_equivalence: the check of $name could not run (exit $status)" ;;
esac
exit $status
