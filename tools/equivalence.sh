#!/bin/bash
# Equivalence of a level's netlist with its RTL, by gatesyn's reference and eqcheck
set -eo pipefail

budget=${EQUIV_BUDGET_S:-1800}
for file in $NETLIST $RTL_FILES $LIBS $MACRO_LIBS; do
  [ -f "$file" ] || { echo "equivalence: there is no $file"; exit 1; }
done
[ -d "$STAGES" ] || { echo "equivalence: there is no $STAGES"; exit 1; }

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder with its inputs one level below.
rm -rf "$EQUIV_DIR"
mkdir -p "$EQUIV_DIR"/reference "$EQUIV_DIR"/netlist
work=$(realpath "$EQUIV_DIR")
lib_options=()
lib_list=""
for lib in $LIBS $MACRO_LIBS; do
  lib=$(realpath "$lib")
  lib_options+=(--lib "$lib")
  lib_list+="${lib_list:+, }'$lib'"
done

# Reference, without the ports that only the layout drives
port_options=()
for port in $REMOVED_PORTS; do
  port_options+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN" "${lib_options[@]}" -I rtl/common "${port_options[@]}" --threads "$THREADS" \
  --findings "$work/reference/findings.txt" -o "$work/reference/$DESIGN.v" $RTL_FILES \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Netlist copy with those ports turned into inner wires
python3 - "$NETLIST" "$work/netlist/$DESIGN.v" $REMOVED_PORTS <<'EOF'
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
header, body = text.split(");", 1)
module, port_list = header.split("(", 1)
names = [name.strip() for name in port_list.split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"equivalence: {source} has no port {port}")
    declaration = r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?%s\s*;)" % re.escape(port)
    body, count = re.subn(declaration, r"\1wire\2", body, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equivalence: {source} declares no output {port}")
kept = [name for name in names if name not in ports]
open(target, "w").write(module + "(" + ",\n    ".join(kept) + ");" + body)
EOF

# Synthesis stages as hints
cp -r "$STAGES" "$work/stages"

# Job
clock_list=""
for clock in $CLOCKS; do
  clock_list+="${clock_list:+, }'$clock'"
done
constant_map=""
for hold in $HOLD; do
  constant_map+="${constant_map:+, }${hold%%=*}: ${hold#*=}"
done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['reference/$DESIGN.v', 'reference/$DESIGN.v.boxes']
  - ['netlist/$DESIGN.v', 'reference/$DESIGN.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$lib_list]
mode: replace
golden_x: free
coarse_cells: true
clock: [$clock_list]
constants: {$constant_map}
hints: ['stages']
threads: $THREADS
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Proof
# Only exit 0 is a proof: 1 is a difference, and 2 (no answer within the
# budget) can hide one.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict:" run.log || tail -20 run.log
case $status in
  0) echo "equivalence: $NETLIST equals the RTL of $DESIGN" ;;
  1)
    python3 -c 'import json; print(json.load(open("report.json")).get("why", ""))' || true
    echo "equivalence: $NETLIST differs from the RTL of $DESIGN, see $EQUIV_DIR/report.json"
    ;;
  2) echo "equivalence: no answer within $budget s" ;;
  *) echo "equivalence: eqcheck could not run (exit $status)" ;;
esac
exit $status
