#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import subprocess
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class OutlineError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    sites = {}
    for path in paths:
        kind = name = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    kind, name = words[0], words[1]
                elif words[:1] == ["SIZE"] and name and len(words) >= 4 and words[2] == "BY":
                    target = sizes if kind == "MACRO" else sites
                    target[name] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) == 2 and words[1] == name:
                    kind = name = None
    if not sizes or not sites:
        raise OutlineError("no cell or site sizes in the LEF files")
    return sizes, sites


def write_def(database, out_dir, timeout):
    os.makedirs(out_dir, exist_ok=True)
    target = os.path.join(out_dir, os.path.splitext(os.path.basename(database))[0] + ".def")
    script = os.path.join(out_dir, "write_def.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{database}}}\nwrite_def {{{target}}}\n")
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise OutlineError("openroad is not installed")
    except subprocess.TimeoutExpired:
        raise OutlineError(f"openroad ran past {timeout} s writing {target}")
    if result.returncode != 0 or not os.path.isfile(target):
        sys.stdout.write(result.stdout[-2000:] + result.stderr[-2000:])
        raise OutlineError(f"openroad could not write a DEF of {database}")
    return target


def read_def(path, sizes, sites):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise OutlineError(f"no UNITS in {path}")
    scale = float(units.group(1))

    die = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not die:
        raise OutlineError(f"no DIEAREA in {path}")
    points = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) not in (2, 4):
        raise OutlineError(f"the die of {path} is not a rectangle ({len(points)} points)")
    die_box = (min(x for x, _ in points), min(y for _, y in points),
               max(x for x, _ in points), max(y for _, y in points))

    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)\s*;",
                      text, re.M)
    if not rows:
        raise OutlineError(f"no ROW in {path}")
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in rows:
        if site not in sites:
            raise OutlineError(f"row site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        right = x + (int(columns) - 1) * int(step_x) / scale + width
        top = y + (int(lines) - 1) * int(step_y) / scale + height
        boxes.append((x, y, right, top))
    core_box = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))

    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise OutlineError(f"no COMPONENTS section in {path}")
    cell_area = macro_area = 0.0
    components = 0
    unplaced = 0
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise OutlineError(f"unreadable component: {statement.strip()[:80]}")
        components += 1
        master = words[2]
        if master not in sizes:
            raise OutlineError(f"master {master} is in no LEF")
        if not re.search(r"\+\s*(PLACED|FIXED|COVER)\b", statement):
            unplaced += 1
        if PHYSICAL_ONLY.match(master):
            continue
        width, height = sizes[master]
        if master.startswith("fakeram"):
            macro_area += width * height
        else:
            cell_area += width * height
    if components != int(section.group(1)):
        raise OutlineError(f"COMPONENTS declares {section.group(1)} instances, {components} read")
    return die_box, core_box, cell_area, macro_area, unplaced


def main():
    parser = argparse.ArgumentParser(description="Outline ratio and utilization of a DEF or an OpenROAD database.")
    parser.add_argument("design", help="a DEF (.def or .def.gz) or an OpenROAD database (.odb)")
    parser.add_argument("--ratio", type=float, default=1.5, help="width over height")
    parser.add_argument("--ratio-tolerance", type=float, default=1.0, help="percent")
    parser.add_argument("--utilization", type=float, help="target in percent, checked when given")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="percentage points")
    parser.add_argument("--lef", nargs="+", default=sorted(glob.glob(f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_*_1x_*.lef")) + [
        f"{PLATFORM_DIR}/lef/fakeram_256x64.lef", f"{PLATFORM_DIR}/lef/fakeram7_256x32.lef"])
    parser.add_argument("--out", default="build/ownchecks/outline")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        for path in [args.design, *args.lef]:
            if not os.path.isfile(path):
                raise OutlineError(f"missing file {path}")
        sizes, sites = read_lef_sizes(args.lef)
        design = args.design
        if design.endswith(".odb"):
            design = write_def(os.path.abspath(design), args.out, args.timeout)
        die, core, cell_area, macro_area, unplaced = read_def(design, sizes, sites)
    except (OutlineError, OSError, ValueError) as error:
        print(f"outline: ERROR {error}")
        print("OUTLINE FAIL")
        return 1

    failed = []
    for name, box in (("die", die), ("core", core)):
        width = box[2] - box[0]
        height = box[3] - box[1]
        ratio = width / height if height > 0 else float("inf")
        error = 100.0 * (ratio - args.ratio) / args.ratio
        print(f"outline: {name} {width:.3f} x {height:.3f} um, ratio {ratio:.4f} "
              f"({error:+.2f}% against {args.ratio:g}, tolerance {args.ratio_tolerance:g}%)")
        if abs(error) > args.ratio_tolerance:
            failed.append(f"{name} ratio")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"outline: cells {cell_area:.1f} um2, macros {macro_area:.1f} um2, core {core_area:.1f} um2, "
          f"utilization {utilization:.2f}% (tap, fill and decap cells not counted)")
    if unplaced:
        print(f"outline: {unplaced} instances are not placed")
    if args.utilization is not None:
        print(f"outline: utilization target {args.utilization:g}% +/- {args.utilization_tolerance:g} points")
        if abs(utilization - args.utilization) > args.utilization_tolerance:
            failed.append("utilization")

    if failed:
        print(f"outline: outside the target: {', '.join(failed)}")
        print("OUTLINE FAIL")
        return 1
    print("OUTLINE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
