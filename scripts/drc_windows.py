#!/usr/bin/env python3
"""Which windows of the die the sign-off command's drc draws held, and what it marked there.

Usage: drc_windows.py DIE_W_UM DIE_H_UM COLS ROWS DRC_DIR [DRC_DIR ...]

Each DRC_DIR is the drc folder of one `signoff run ... --only drc` (or of a whole run). The
command clips each window it draws into windowN.gds, a little wider than the window, so a
window is named (column, row) by the centre of the clip's signal shapes, on a grid of COLS by
ROWS equal windows over the die. The script prints, for each folder, the command's own drc verdict
and drc_violations figure (from the report.json beside the folder), its windows and the markers of
violations.txt by rule, stock ones included, then the union of all folders and the windows that
none held. It judges no marker itself.

It fails on a folder with no window or no report, on a window whose shapes cannot be placed on the grid, and
on a line of violations.txt that it cannot read. Needs KLayout's Python module (klayout.db).
"""
import glob
import json
import os
import re
import sys
from collections import Counter

try:
    import klayout.db as db
except ImportError:
    sys.exit("drc_windows: the klayout Python module is missing")

# The via layers V1 to V6 (21, 25, 35, 45, 55 and 65) are cut at the clip's edge; cells, the
# metals and the long straps are not, so they can reach beyond the window. A window over an SRAM
# has vias on V4 to V6 only.
CLIP_LAYERS = {(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0)}


def window_of(path, die_w, die_h, cols, rows):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) not in CLIP_LAYERS:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if not region.is_empty():
            box += region.bbox()
    if box.empty():
        raise SystemExit(f"drc_windows: {path} holds no shape on the clip layers")
    dbox = box.to_dtype(layout.dbu)
    pitch_x, pitch_y = die_w / cols, die_h / rows
    if dbox.width() > 1.5 * pitch_x or dbox.height() > 1.5 * pitch_y:
        raise SystemExit(f"drc_windows: {path} spans {dbox}, more than one window")
    centre = dbox.center()
    col, row = int(centre.x / pitch_x), int(centre.y / pitch_y)
    if not (0 <= col < cols and 0 <= row < rows):
        raise SystemExit(f"drc_windows: {path} centre {centre} lies off the die")
    return col, row


def markers(folder):
    path = os.path.join(folder, "violations.txt")
    if not os.path.isfile(path):
        raise SystemExit(f"drc_windows: {path} is missing")
    rules = Counter()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) != 5 or not all(re.fullmatch(r"-?[0-9.]+", f) for f in fields[1:]):
                raise SystemExit(f"drc_windows: {path}:{number}: unread line: {line.strip()}")
            rules[fields[0]] += 1
    return rules


def verdict(folder):
    path = os.path.join(os.path.dirname(os.path.abspath(folder)), "report.json")
    try:
        with open(path) as handle:
            check = json.load(handle)["checks"]["drc"]
        return check["status"], check["figures"]["drc_violations"]["value"]
    except (OSError, KeyError, ValueError) as error:
        raise SystemExit(f"drc_windows: no drc verdict in {path}: {error}")


def main(argv):
    if len(argv) < 6:
        sys.exit(__doc__)
    die_w, die_h = float(argv[1]), float(argv[2])
    cols, rows = int(argv[3]), int(argv[4])
    union = set()
    for folder in argv[5:]:
        files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        if not files:
            sys.exit(f"drc_windows: {folder} holds no window")
        held = {window_of(f, die_w, die_h, cols, rows) for f in files}
        if len(held) != len(files):
            sys.exit(f"drc_windows: {folder}: {len(files)} clips fall in {len(held)} windows")
        union |= held
        rules = markers(folder)
        status, violations = verdict(folder)
        listed = " ".join(f"{rule} {count}" for rule, count in sorted(rules.items()))
        print(f"{folder}: drc {status}, drc_violations {violations}, {len(held)} windows")
        print(f"  markers in violations.txt: {sum(rules.values())} ({listed or 'none'})")
        print("  " + " ".join(f"({c},{r})" for c, r in sorted(held)))
    everything = {(c, r) for c in range(cols) for r in range(rows)}
    print(f"held: {len(union)} of {len(everything)} windows")
    missing = sorted(everything - union)
    print("not held: " + (" ".join(f"({c},{r})" for c, r in missing) or "none"))


if __name__ == "__main__":
    main(sys.argv)
