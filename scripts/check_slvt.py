#!/usr/bin/env python3
import argparse
import collections
import gzip
import re
import sys

from scan_shift_sim import NetlistError, choose_top, read_netlist

STANDARD_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")


def masters_from_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise NetlistError(f"no COMPONENTS section in {path}")
    declared = int(section.group(1))
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise NetlistError(f"unreadable component: {statement.strip()[:80]}")
        masters.append(words[2])
    if len(masters) != declared:
        raise NetlistError(f"COMPONENTS declares {declared} instances, {len(masters)} read")
    return masters


def masters_from_netlist(path, top):
    modules = read_netlist(path)

    def expand(module, depth):
        if depth > 32:
            raise NetlistError("the netlist hierarchy is too deep or recursive")
        for master, _, _ in module.instances:
            if master in modules:
                yield from expand(modules[master], depth + 1)
            else:
                yield master

    return list(expand(choose_top(modules, top), 0))


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist or DEF.")
    parser.add_argument("design", help="a Verilog netlist, or a DEF (.def or .def.gz)")
    parser.add_argument("--top", default="awg_top")
    parser.add_argument("--max-percent", type=float, default=28.0)
    args = parser.parse_args()

    try:
        if re.search(r"\.def(\.gz)?$", args.design):
            masters = masters_from_def(args.design)
        else:
            masters = masters_from_netlist(args.design, args.top)
    except (NetlistError, OSError, ValueError, IndexError) as error:
        print(f"slvt: ERROR {error}")
        print("SLVT FAIL")
        return 1

    counts = collections.Counter()
    unknown = collections.Counter()
    for master in masters:
        match = STANDARD_CELL.match(master)
        if match and PHYSICAL_ONLY.match(master):
            counts["physical"] += 1
        elif match:
            counts[match.group(2)] += 1
        elif MACRO.match(master):
            counts["macro"] += 1
        else:
            unknown[master] += 1
    if unknown:
        for master, count in unknown.most_common(5):
            print(f"slvt: ERROR unknown master {master} ({count} instances)")
        print("SLVT FAIL")
        return 1

    cells = counts["R"] + counts["L"] + counts["SL"]
    if cells == 0:
        print(f"slvt: ERROR no standard cells in {args.design}")
        print("SLVT FAIL")
        return 1
    share = 100.0 * counts["SL"] / cells
    print(f"slvt: {cells} cells: {counts['L']} LVT, {counts['R']} RVT, {counts['SL']} SLVT "
          f"({counts['macro']} macros and {counts['physical']} tap, fill and decap cells not counted)")
    print(f"slvt: SLVT share {share:.2f}% (limit {args.max_percent:g}%)")
    if share > args.max_percent:
        print("SLVT FAIL")
        return 1
    print("SLVT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
