#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

CHAINS = 16
PHASES = ("stopped_low", "toggling", "stopped_high")
PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# CHAIN STAGES
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_(R|L|SL)$")
AND_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")

# Clock-to-Q of every sequential cell model, so that a zero-delay clock tree
# cannot race the data through two flops in one edge.
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);$", re.M)
SEQUENTIAL_DELAY_PS = 20


class NetlistError(Exception):
    pass


# NETLIST READER
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{};:,.=\#])
""", re.X | re.S)


def tokenize(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read {text[position:position + 40]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind not in ("space", "comment", "attribute"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


def split_statements(tokens):
    statement = []
    for kind, value in tokens:
        if kind == "name" and value == "endmodule" and not statement:
            yield [(kind, value)]
            continue
        statement.append((kind, value))
        if value == ";" and kind == "symbol":
            yield statement
            statement = []
    if statement:
        raise NetlistError("netlist ends inside a statement")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_range(statement, index):
    if statement[index][1] != "[":
        return None, index
    msb = int(statement[index + 1][1])
    if statement[index + 2][1] != ":" or statement[index + 4][1] != "]":
        raise NetlistError(f"unreadable range in {render(statement)}")
    lsb = int(statement[index + 3][1])
    return (msb, lsb), index + 5


def render(statement):
    return " ".join(value for _, value in statement)[:120]


def parse_expression(statement, index):
    """Return a list of bit terms, most significant first, and the next index."""
    kind, value = statement[index]
    if value == "{":
        bits = []
        index += 1
        while True:
            part, index = parse_expression(statement, index)
            bits.extend(part)
            if statement[index][1] == ",":
                index += 1
            elif statement[index][1] == "}":
                return bits, index + 1
            else:
                raise NetlistError(f"unreadable concatenation in {render(statement)}")
    if kind == "number":
        width, _, digits = value.partition("'")
        base = digits.lstrip("sS")[0].lower()
        digits = digits.lstrip("sS")[1:].replace("_", "")
        width = int(width) if width else 32
        if base == "b":
            text = digits
        elif base == "h":
            text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
        elif base == "d":
            text = format(int(digits), "b")
        else:
            raise NetlistError(f"unreadable constant {value}")
        text = text.rjust(width, "0")[-width:]
        return [("const", bit.lower()) for bit in text], index + 1
    if kind != "name":
        raise NetlistError(f"unreadable connection in {render(statement)}")
    if index + 1 < len(statement) and statement[index + 1][1] == "[":
        first = int(statement[index + 2][1])
        if statement[index + 3][1] == "]":
            return [(value, first)], index + 4
        if statement[index + 3][1] == ":" and statement[index + 5][1] == "]":
            last = int(statement[index + 4][1])
            step = -1 if first >= last else 1
            return [(value, bit) for bit in range(first, last + step, step)], index + 6
        raise NetlistError(f"unreadable select in {render(statement)}")
    return [("whole", value)], index + 1


def read_netlist(path):
    with open(path) as handle:
        tokens = tokenize(handle.read())
    modules = {}
    module = None
    for statement in split_statements(tokens):
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
            for kind, value in statement[2:]:
                if kind == "name":
                    module.ports.append(value)
            continue
        if module is None:
            raise NetlistError(f"statement outside a module: {render(statement)}")
        if head == "endmodule":
            module = None
        elif head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            width, index = parse_range(statement, 1)
            for kind, value in statement[index:-1]:
                if kind == "name":
                    module.widths[value] = width
                    if head in ("input", "output", "inout"):
                        module.directions[value] = head
                elif value != ",":
                    raise NetlistError(f"unreadable declaration: {render(statement)}")
        elif head == "assign":
            left, index = parse_expression(statement, 1)
            if statement[index][1] != "=":
                raise NetlistError(f"unreadable assign: {render(statement)}")
            right, index = parse_expression(statement, index + 1)
            if statement[index][1] != ";":
                raise NetlistError(f"unreadable assign: {render(statement)}")
            module.assigns.append((left, right))
        else:
            module.instances.append(parse_instance(statement))
    if module is not None:
        raise NetlistError(f"module {module.name} has no endmodule")
    return modules


def parse_instance(statement):
    master = statement[0][1]
    index = 1
    if statement[index][1] == "#":
        depth = 0
        while True:
            index += 1
            if statement[index][1] == "(":
                depth += 1
            elif statement[index][1] == ")":
                depth -= 1
                if depth == 0:
                    index += 1
                    break
    if statement[index][0] != "name" or statement[index + 1][1] != "(":
        raise NetlistError(f"unreadable statement: {render(statement)}")
    name = statement[index][1]
    index += 2
    pins = {}
    while statement[index][1] != ")":
        if statement[index][1] != ".":
            raise NetlistError(f"instance {name} connects a pin by order")
        pin = statement[index + 1][1]
        if statement[index + 2][1] != "(":
            raise NetlistError(f"unreadable pin {pin} of {name}")
        if statement[index + 3][1] == ")":
            pins[pin] = []
            index += 4
        else:
            pins[pin], index = parse_expression(statement, index + 3)
            if statement[index][1] != ")":
                raise NetlistError(f"unreadable pin {pin} of {name}")
            index += 1
        if statement[index][1] == ",":
            index += 1
    if statement[index + 1][1] != ";":
        raise NetlistError(f"unreadable end of instance {name}")
    return master, name, pins


def read_pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions.setdefault(master, {})[pin] = words[1].lower()
    if not directions:
        raise NetlistError("no pin directions found in the LEF files")
    return directions


# CONNECTIVITY
class Connectivity:
    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        self.drivers = {}
        self.cells = {}
        for left, right in module.assigns:
            left = self.expand(left)
            right = self.expand(right)
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)} bits")
            for target, source in zip(left, right):
                self.join(target, source)
        for master, name, pins in module.instances:
            self.cells[name] = (master, pins)
            if master not in directions:
                continue
            for pin, bits in pins.items():
                if directions[master].get(pin) != "output":
                    continue
                for bit in self.expand(bits):
                    self.drivers.setdefault(self.find(bit), []).append((name, pin))

    def expand(self, bits):
        result = []
        for net, bit in bits:
            if net == "whole":
                width = self.module.widths.get(bit)
                if width is None:
                    result.append((bit, None))
                else:
                    msb, lsb = width
                    step = -1 if msb >= lsb else 1
                    result.extend((bit, index) for index in range(msb, lsb + step, step))
            else:
                result.append((net, bit))
        return result

    def find(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            if first[0] == "const":
                first, second = second, first
            self.parent[first] = second

    def pin_net(self, name, pin):
        master, pins = self.cells[name]
        bits = self.expand(pins.get(pin, []))
        if len(bits) != 1:
            raise NetlistError(f"{name} ({master}) has no single net on {pin}")
        return self.find(bits[0])


def trace_chain(connectivity, chain):
    """Walk from scan_out back to scan_in, return the flops and the inversion count."""
    start = connectivity.find(("scan_in", chain))
    net = connectivity.find(("scan_out", chain))
    flops = []
    inversions = 0
    seen = set()
    while net != start:
        if net[0] == "const":
            raise NetlistError(f"chain {chain} is tied to {net[1]} after {len(flops)} flops")
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            where = f"net {net[0]}[{net[1]}]" if net[1] is not None else f"net {net[0]}"
            raise NetlistError(f"chain {chain} stops at {where} with {len(drivers)} drivers after {len(flops)} flops")
        name, pin = drivers[0]
        if name in seen:
            raise NetlistError(f"chain {chain} loops at {name}")
        seen.add(name)
        master = connectivity.cells[name][0]
        if SCAN_FLOP.match(master):
            flops.append(name)
            inversions += pin == "QN"
            net = connectivity.pin_net(name, "SI")
        elif BUFFER.match(master) or (name.startswith("scan_out_gate_") and AND_GATE.match(master)):
            net = connectivity.pin_net(name, "A")
        elif INVERTER.match(master):
            inversions += 1
            net = connectivity.pin_net(name, "A")
        else:
            raise NetlistError(f"chain {chain} passes through {name} ({master}) after {len(flops)} flops")
    if not flops:
        raise NetlistError(f"chain {chain} holds no scan flop")
    flops.reverse()
    return flops, inversions % 2


def choose_top(modules, top):
    if top:
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        return modules[top]
    used = {master for module in modules.values() for master, _, _ in module.instances}
    tops = [module for name, module in modules.items() if name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(module.name for module in tops)}")
    return tops[0]


# SIMULATION MODELS
def write_cell_models(source, target):
    with open(source) as handle:
        text = handle.read()
    text, count = SEQUENTIAL_OUTPUT.subn(rf"\1buf #({SEQUENTIAL_DELAY_PS}) (\2, \3);", text)
    if count == 0:
        raise NetlistError(f"no sequential cell output found in {source}")
    with open(target, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        handle.write(text)
    return count


def write_sram_models(sources, target):
    """Copy the kit's SRAM models without their specify blocks, which Icarus cannot read."""
    with open(target, "w") as handle:
        handle.write("`timescale 1ps/1ps\n")
        for source in sources:
            with open(source) as model:
                text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", model.read(), flags=re.M | re.S)
            if "module " not in text:
                raise NetlistError(f"no module in {source}")
            handle.write(text)


def run(command, log, timeout):
    print("scan:", " ".join(command))
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise NetlistError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise NetlistError(f"{command[0]} ran past {timeout} s (see {log})")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise NetlistError(f"{command[0]} failed with exit code {result.returncode} (see {log})")


def check_log(log, chains):
    results = {}
    verdict = None
    pattern = re.compile(r"^chain (\d+) phase (\w+) length (\d+) checked (\d+) errors (\d+)$")
    with open(log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    for line in lines:
        match = pattern.match(line)
        if match:
            chain, phase, length, checked, errors = match.groups()
            results[(int(chain), phase)] = (int(length), int(checked), int(errors))
        elif line.startswith("SCAN FAIL") or line.startswith("mismatch"):
            print(line)
    verdicts = [line for line in lines if line in ("SCAN PASS", "SCAN FAIL")]
    if verdicts:
        verdict = verdicts[-1]
    failed = 0
    for chain, (flops, parity) in enumerate(chains):
        for phase in PHASES:
            if (chain, phase) not in results:
                raise NetlistError(f"the simulation gave no result for chain {chain} in phase {phase}")
            length, checked, errors = results[(chain, phase)]
            if length != len(flops) or checked == 0 or errors:
                failed += 1
    if verdict is None:
        raise NetlistError(f"the simulation log {log} has no verdict")
    if failed == 0 and verdict != "SCAN PASS":
        raise NetlistError("the bench failed although every chain matched")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="awg_top")
    parser.add_argument("--bench", default="tb/awg_scan_tb.sv")
    parser.add_argument("--cell-models", default="build/kitsim/asap7_cells.v")
    parser.add_argument("--sram-models", nargs="+", default=[
        f"{PLATFORM_DIR}/verilog/fakeram_256x64.v", f"{PLATFORM_DIR}/verilog/fakeram7_256x32.v"])
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob(f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_*_1x_*.lef")) + [
        f"{PLATFORM_DIR}/lef/fakeram_256x64.lef", f"{PLATFORM_DIR}/lef/fakeram7_256x32.lef"])
    parser.add_argument("--out", default="build/ownchecks/scan")
    parser.add_argument("--extra-bits", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        for path in [args.netlist, args.bench, args.cell_models, *args.sram_models, *args.lef]:
            if not os.path.isfile(path):
                raise NetlistError(f"missing file {path}")
        os.makedirs(args.out, exist_ok=True)

        # TRACE THE CHAINS
        modules = read_netlist(args.netlist)
        top = choose_top(modules, args.top)
        connectivity = Connectivity(top, read_pin_directions(args.lef))
        for port in ("scan_in", "scan_out"):
            if top.widths.get(port) != (CHAINS - 1, 0):
                raise NetlistError(f"{top.name} has no port {port}[{CHAINS - 1}:0]")
        chains = [trace_chain(connectivity, chain) for chain in range(CHAINS)]

        on_chain = {}
        for chain, (flops, _) in enumerate(chains):
            for flop in flops:
                if flop in on_chain:
                    raise NetlistError(f"{flop} is on chains {on_chain[flop]} and {chain}")
                on_chain[flop] = chain
        off_chain = [name for name, (master, _) in connectivity.cells.items()
                     if SCAN_FLOP.match(master) and name not in on_chain]
        plain = sum(1 for master, _ in connectivity.cells.values() if re.match(r"^(DFF|ASYNC_DFF)", master))
        for chain, (flops, parity) in enumerate(chains):
            print(f"scan: chain {chain:2d} length {len(flops):5d} {'inverting' if parity else 'true'}"
                  f"  {flops[0]} .. {flops[-1]}")
        print(f"scan: {len(on_chain)} scan flops on {CHAINS} chains, {len(off_chain)} off every chain, {plain} plain flops")
        if off_chain:
            for name in off_chain[:10]:
                print(f"scan: not on a chain: {name}")
            raise NetlistError(f"{len(off_chain)} scan flops are on no chain")

        # SIMULATE
        chain_file = os.path.join(args.out, "chains.hex")
        with open(chain_file, "w") as handle:
            for flops, parity in chains:
                handle.write(f"{len(flops):05x} {parity:x}\n")
        models = os.path.join(args.out, "cells_delayed.v")
        write_cell_models(args.cell_models, models)
        srams = os.path.join(args.out, "srams.v")
        write_sram_models(args.sram_models, srams)

        binary = os.path.join(args.out, "awg_scan_tb.vvp")
        longest = max(len(flops) for flops, _ in chains)
        run(["iverilog", "-g2012", "-o", binary, "-s", "awg_scan_tb",
             f"-Pawg_scan_tb.MAX_LENGTH={longest}", f"-Pawg_scan_tb.EXTRA_BITS={args.extra_bits}",
             args.bench, models, srams, args.netlist],
            os.path.join(args.out, "compile.log"), args.timeout)
        log = os.path.join(args.out, "sim.log")
        run(["vvp", "-n", binary, f"+chains={chain_file}", f"+seed={args.seed}"], log, args.timeout)
        failed = check_log(log, chains)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan: ERROR {error}")
        print("SCAN SHIFT FAIL")
        return 1

    if failed:
        print(f"scan: {failed} chain runs gave the pattern back wrongly (see {log})")
        print("SCAN SHIFT FAIL")
        return 1
    print(f"scan: all {CHAINS} chains shift with scan_clk alone, longest {longest} flops")
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
