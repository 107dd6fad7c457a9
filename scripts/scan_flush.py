#!/usr/bin/env python3
"""Scan chains of a placed netlist, traced and then flushed in shift mode."""

import argparse
import os
import re
import shutil
import subprocess
import sys

LANE_MODULE = "soe_lane"
SHIFT_HALF_PERIOD_PS = 5000


class CheckError(Exception):
    pass


# Structural netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")


def tokenize(text, path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise CheckError(f"{path}: cannot read '{gap.strip()[:40]}'")
        tokens.append(match.group())
        position = match.end()
    if text[position:].strip():
        raise CheckError(f"{path}: cannot read '{text[position:].strip()[:40]}'")
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if any(c in "xXzZ" for c in digits):
        raise CheckError(f"unknown constant {token} in the netlist")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    return ["1'b1" if (number >> bit) & 1 else "1'b0" for bit in reversed(range(int(width)))]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            raise CheckError(f"{self.name}: '{name}' is not declared")
        bounds = self.ranges[name]
        if bounds is None:
            return [name]
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.at = 0
        self.path = path

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            context = " ".join(self.tokens[max(0, self.at - 6):self.at + 3])
            raise CheckError(f"{self.path}: expected '{expected}' near: {context}")
        self.at += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token
        if not re.match(r"[A-Za-z_]", token):
            self.at -= 1
            self.take("identifier")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise CheckError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.identifier())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.identifier())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif keyword == "assign":
                self.take("assign")
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            module.ranges[name] = bounds
            if kind != "wire":
                module.directions[name] = kind
            if self.peek() != ",":
                break
            self.take(",")
        self.take(";")

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if re.match(r"\d+'", token):
            return constant_bits(self.take())
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if name.startswith("\\"):
            return [name]
        return module.bits(name)

    def instance(self, module):
        master = self.identifier()
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path) as handle:
        text = handle.read()
    return Parser(tokenize(text, path), path).modules()


# Chain tracing

FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
INVERTING = re.compile(r"^(INV|CKINV)")


class Level:
    """Loads of the scan pins of one module, with nets joined by assigns."""

    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.outputs = {}
        self.flops = []
        for master, name, pins in module.instances:
            if FLOP.match(master):
                self.flops.append(name)
                self.load(pins, "SI", ("flop", name))
                self.outputs[name] = pins.get("QN", [])
            elif REPEATER.match(master):
                self.load(pins, "A", ("repeater", name))
                self.outputs[name] = pins.get("Y", [])
            elif master in blocks:
                block = blocks[master]
                for pin, bits in pins.items():
                    pin_bits = block.bits(pin) if pin in block.ranges else [pin]
                    if len(bits) != len(pin_bits):
                        raise CheckError(f"{name}.{pin}: {len(bits)} bits for {len(pin_bits)}")
                    for pin_bit, net in zip(pin_bits, bits):
                        if pin_bit.startswith("scan_in["):
                            self.loads.setdefault(self.root(net), []).append(("block", (name, master, pin_bit)))
                        elif pin_bit.startswith("scan_out["):
                            self.outputs[(name, pin_bit)] = [net]
        self.masters = {name: master for master, name, _ in module.instances}
        for port in module.ports:
            if module.directions.get(port) == "output":
                for bit in module.bits(port):
                    self.loads.setdefault(self.root(bit), []).append(("port", bit))

    def root(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def join(self, a, b):
        a = self.root(a)
        b = self.root(b)
        if a != b:
            self.parent[a] = b

    def load(self, pins, pin, item):
        for net in pins.get(pin, []):
            self.loads.setdefault(self.root(net), []).append(item)

    def stops(self, net):
        """Scan stops behind a net, through repeaters: (kind, item, inversions)."""
        found = []
        frontier = [(self.root(net), 0)]
        seen = set()
        while frontier:
            net, inversions = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for kind, item in self.loads.get(net, []):
                if kind == "repeater":
                    parity = inversions + (1 if INVERTING.match(self.masters[item]) else 0)
                    for output in self.outputs[item]:
                        frontier.append((self.root(output), parity))
                elif kind == "port" and not item.startswith("scan_out["):
                    continue
                else:
                    found.append((kind, item, inversions))
        return found

    def trace(self, index, lane_chains):
        """Length and inversion count of chain index, with the flops it holds."""
        net = self.root(f"scan_in[{index}]")
        length = 0
        inversions = 0
        members = []
        visited = set()
        while True:
            stops = self.stops(net)
            if len(stops) != 1:
                where = ", ".join(f"{kind} {item}" for kind, item, _ in stops[:4]) or "nothing"
                raise CheckError(f"chain {index} reaches {len(stops)} scan stops after {length} flops "
                                 f"at net {net}: {where}")
            kind, item, path_inversions = stops[0]
            inversions += path_inversions
            if kind == "port":
                if item != f"scan_out[{index}]":
                    raise CheckError(f"chain {index} ends at {item}")
                return length, inversions, members
            if item in visited:
                raise CheckError(f"chain {index} loops at {item}")
            visited.add(item)
            if kind == "flop":
                length += 1
                inversions += 1
                members.append(item)
                outputs = self.outputs[item]
            else:
                name, master, pin_bit = item
                inner = int(re.search(r"\[(\d+)\]", pin_bit).group(1))
                if inner not in lane_chains:
                    raise CheckError(f"chain {index} enters {name} at {pin_bit}, which has no chain")
                inner_length, inner_inversions = lane_chains[inner]
                length += inner_length
                inversions += inner_inversions
                members.append(f"{name} chain {inner}")
                outputs = self.outputs.get((name, pin_bit.replace("scan_in", "scan_out")), [])
            if len(outputs) != 1:
                raise CheckError(f"chain {index}: {item} drives no net")
            net = self.root(outputs[0])


def trace_chains(module, blocks, lane_chains, expected):
    level = Level(module, blocks)
    if "scan_in" not in module.ranges:
        raise CheckError(f"{module.name} has no scan_in port")
    count = len(module.bits("scan_in"))
    if count != expected:
        raise CheckError(f"{module.name} has {count} scan chains, planned {expected}")
    chains = {}
    stitched = set()
    for index in range(count):
        length, inversions, members = level.trace(index, lane_chains)
        chains[index] = (length, inversions)
        stitched.update(members)
    loose = [name for name in level.flops if name not in stitched]
    if loose:
        raise CheckError(f"{module.name}: {len(loose)} scan flip-flops on no chain, such as {loose[0]}")
    return chains


# Simulation

def stimulus(chains, cycles, longest):
    """0011 repeated, then a walking one, each chain a little apart."""
    rows = []
    for cycle in range(cycles):
        bits = []
        for index in sorted(chains):
            if cycle < longest + 32:
                bits.append(1 if (cycle + index) % 4 >= 2 else 0)
            else:
                bits.append(1 if cycle == longest + 35 + index % 8 else 0)
        rows.append(bits)
    return rows


def testbench(module, chains, cycles, clocks):
    count = len(chains)
    lines = [
        "module scan_flush_tb;",
        "  logic clk = 1'b0;",
        f"  logic [{count - 1}:0] stimulus [{cycles}];",
        f"  logic [{count - 1}:0] scan_in = '0;",
        f"  wire [{count - 1}:0] scan_out;",
        "  integer response;",
        "  integer cycle;",
        "",
        f"  always #{SHIFT_HALF_PERIOD_PS} clk = !clk;",
        "",
    ]
    connections = []
    for port in module.ports:
        direction = module.directions.get(port)
        if port in ("scan_in", "scan_out"):
            value = port
        elif direction == "output":
            value = ""
        elif port in clocks:
            value = "clk"
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            value = "'1"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines += [
        "",
        "  initial begin",
        '    $readmemb("stimulus.mem", stimulus);',
        '    response = $fopen("response.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle++) begin",
        "      @(negedge clk);",
        '      $fwrite(response, "%b\\n", scan_out);',
        "      scan_in = stimulus[cycle];",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# The simulator's build is a make run of its own, which would take the
# caller's LIBS (the Liberty files) for link libraries.
BUILD_VARIABLES = ("LIBS", "CFLAGS", "CXXFLAGS", "CPPFLAGS", "LDFLAGS", "LDLIBS", "MAKEFLAGS", "MFLAGS", "MAKELEVEL")


def run(command, log, cwd=None):
    environment = {key: value for key, value in os.environ.items() if key not in BUILD_VARIABLES}
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                env=environment).returncode
    if status:
        with open(log) as handle:
            tail = handle.readlines()[-20:]
        sys.stdout.write("".join(tail))
        raise CheckError(f"{command[0]} stopped with status {status}, see {log}")


def follows(sent, seen, delay, inverted):
    span = len(sent) - delay
    return span > 0 and all(seen[cycle + delay] == (sent[cycle] ^ inverted) for cycle in range(span))


def judge(index, length, inversions, sent, seen):
    parity = inversions % 2
    if follows(sent, seen, length, parity):
        return None
    for delay in range(len(sent) // 2 + 1):
        for inverted in (parity, 1 - parity):
            if follows(sent, seen, delay, inverted):
                shape = "inverted" if inverted != parity else "as expected"
                return (f"chain {index} follows its input after {delay} shifts ({shape}), "
                        f"the netlist gives {length} shifts and {inversions} inversions")
    wrong = next(c for c in range(len(sent) - length) if seen[c + length] != sent[c] ^ parity)
    return f"chain {index} does not follow its input, first wrong bit at shift {wrong + length}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-netlist", help="the lane's placed netlist, for the top")
    parser.add_argument("--chains", type=int, required=True, help="planned number of chains")
    parser.add_argument("--cells", required=True, help="cell models")
    parser.add_argument("--models", nargs="*", default=[], help="clock gate and SRAM models")
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--trace-only", action="store_true")
    args = parser.parse_args()

    # Chains in the netlist
    modules = read_netlist(args.netlist)
    sources = [args.netlist]
    lane_chains = {}
    blocks = {}
    if args.lane_netlist:
        lane_modules = read_netlist(args.lane_netlist)
        if LANE_MODULE not in lane_modules:
            raise CheckError(f"{args.lane_netlist} holds no {LANE_MODULE}")
        blocks[LANE_MODULE] = lane_modules[LANE_MODULE]
        lane_chains = trace_chains(blocks[LANE_MODULE], {}, {}, 4)
        sources.append(args.lane_netlist)
    tops = [m for m in modules.values() if m.name not in blocks]
    if len(tops) != 1:
        raise CheckError(f"{args.netlist} holds {len(tops)} modules of its own, expected one")
    top = tops[0]
    uses_lane = any(master == LANE_MODULE for master, _, _ in top.instances)
    if uses_lane and not blocks:
        raise CheckError(f"{top.name} places {LANE_MODULE}: give the lane's netlist")
    chains = trace_chains(top, blocks, lane_chains, args.chains)
    for index, (length, inversions) in chains.items():
        print(f"chain {index:2d}: {length:5d} flip-flops, {inversions:5d} inversions")
    if args.trace_only:
        return 0

    # Flush
    os.makedirs(args.work, exist_ok=True)
    longest = max(length for length, _ in chains.values())
    cycles = 2 * longest + 64
    rows = stimulus(chains, cycles, longest)
    with open(os.path.join(args.work, "stimulus.mem"), "w") as handle:
        for bits in rows:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")
    with open(os.path.join(args.work, "scan_flush_tb.sv"), "w") as handle:
        handle.write(testbench(top, chains, cycles, args.clocks))
    for path in [args.cells] + args.models:
        if not os.path.isfile(path):
            raise CheckError(f"no model file {path}")
    # A build cut off part way leaves files that the next one trips on, so
    # each run starts from an empty folder.
    build = os.path.join(args.work, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
               "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0",
               "--top-module", "scan_flush_tb", "--Mdir", build, "-o", "scan_flush"]
    # The lane is built once as a block of its own. Built flat, the top with
    # six lanes had not finished verilating after 33 minutes. The block's
    # build runs serially, because two of its make runs in parallel raced for
    # the block's library and left it empty.
    if blocks:
        config = os.path.join(args.work, "blocks.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            for name in blocks:
                handle.write(f'hier_block -module "{name}"\n')
        command += ["--hierarchical", "--build-jobs", "1", config]
    command += [os.path.join(args.work, "scan_flush_tb.sv"), *sources, args.cells, *args.models]
    run(command, os.path.join(args.work, "build.log"))
    response_path = os.path.join(args.work, "response.txt")
    if os.path.exists(response_path):
        os.remove(response_path)
    run([os.path.abspath(os.path.join(build, "scan_flush")), "+verilator+rand+reset+2", "+verilator+seed+5"],
        os.path.join(args.work, "simulation.log"), cwd=args.work)
    if not os.path.exists(response_path):
        raise CheckError("the simulation wrote no response")
    with open(response_path) as handle:
        seen_rows = [line.strip() for line in handle if line.strip()]
    if len(seen_rows) != cycles or any(not re.fullmatch(r"[01]+", row) or len(row) != len(chains) for row in seen_rows):
        raise CheckError(f"response has {len(seen_rows)} readable lines, expected {cycles}")

    # Comparison
    faults = []
    for position, index in enumerate(sorted(chains)):
        length, inversions = chains[index]
        sent = [bits[position] for bits in rows]
        seen = [int(row[len(row) - 1 - position]) for row in seen_rows]
        fault = judge(index, length, inversions, sent, seen)
        if fault:
            faults.append(fault)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"scan flush {top.name}: {len(faults)} of {len(chains)} chains fail")
        return 1
    print(f"scan flush {top.name}: pass, {len(chains)} chains over {cycles} shifts")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
