#!/usr/bin/env python3
import argparse
import collections
import re
import sys

JUDGED = ("M4", "M5", "M6", "M7")


class ParseError(Exception):
    pass


def read_lef(path):
    """Default width and width table of each judged layer."""
    layers = {}
    layer = None
    text = open(path).read()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        layer, body = match.group(1), match.group(2)
        if layer not in JUDGED:
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(HORIZONTAL|VERTICAL)\s*;", body, re.M)
        table = re.search(r"LEF58_WIDTHTABLE\s*\"\s*WIDTHTABLE\s+([\d.\s]+);", body)
        if not width or not table or not direction:
            raise ParseError(f"{path}: layer {layer} has no WIDTH, DIRECTION or LEF58_WIDTHTABLE")
        layers[layer] = {
            "width": round(float(width.group(1)) * 1000),
            "horizontal": direction.group(1) == "HORIZONTAL",
            "table": sorted(round(float(value) * 1000) for value in table.group(1).split()),
        }
    missing = [name for name in JUDGED if name not in layers]
    if missing:
        raise ParseError(f"{path}: no layer {' '.join(missing)}")
    return layers


def verdict(layers, layer, width):
    """Reason why a width breaks the rules, or None."""
    rule = layers[layer]
    minimum = rule["width"]
    reasons = []
    if width not in rule["table"]:
        reasons.append("not in the width table")
    if width % minimum == 0 and (width // minimum) % 2 == 0:
        reasons.append(f"{width // minimum} times the minimum ({layer}.W.3)")
    return ", ".join(reasons) or None


POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def statements(lines, section):
    """Yield each statement of a DEF section as one string."""
    inside = False
    buffer = []
    for line in lines:
        stripped = line.strip()
        if not inside:
            if re.match(rf"^{section}\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith(f"END {section}"):
            return
        buffer.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(buffer)
            buffer = []
    raise ParseError(f"no complete {section} section")


def read_rules(lines):
    rules = {}
    for statement in statements(lines, "NONDEFAULTRULES"):
        name = statement.split()[1]
        rules[name] = {layer: int(width) for layer, width in re.findall(r"\+\s*LAYER\s+(\S+)\s+WIDTH\s+(\d+)", statement)}
    return rules


def split_paths(body):
    """The routing of one net: (layer, width or None, tokens) for each path."""
    paths = []
    for chunk in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b", body):
        chunk = chunk.strip()
        if not chunk:
            continue
        words = chunk.split(None, 1)
        paths.append((words[0], words[1] if len(words) > 1 else ""))
    return paths


def shapes_of_net(statement, special, rules, layers, dbu):
    """Each judged shape of one net: (layer, width, length) in nm."""
    name = statement.split()[1]
    rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", statement)
    rule = rules.get(rule.group(1), {}) if rule else {}
    routed = re.search(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b.*", statement)
    if not routed:
        return name, []
    body = routed.group(0).rstrip(";")
    body = re.sub(r"\+\s*(USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b[^+]*", " ", body)
    scale = 1000 / dbu
    found = []
    for layer, rest in split_paths(body):
        if layer not in JUDGED:
            continue
        if re.match(r"^(M\d|V\d|Pad)$", layer) is None:
            raise ParseError(f"net {name}: unexpected layer {layer}")
        tokens = rest
        width = None
        if special:
            match = re.match(r"(\d+)\s*(.*)$", tokens)
            if not match:
                raise ParseError(f"net {name}: special path on {layer} without a width: {rest[:80]}")
            width = int(match.group(1))
            tokens = re.sub(r"\+\s*(SHAPE|MASK|STYLE)\s+\S+", " ", match.group(2))
        else:
            tokens = re.sub(r"\bMASK\s+\d+\b", " ", tokens)
            taper = re.match(r"\s*TAPER(RULE\s+\S+)?\b", tokens)
            width = layers[layer]["width"] if taper else rule.get(layer, layers[layer]["width"])
            tokens = re.sub(r"^\s*TAPER(RULE\s+\S+)?", " ", tokens)
        rect = re.search(r"\bRECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", tokens)
        if rect:
            # A patch joins a wire of its layer's direction, so its width is
            # taken across that direction.
            x1, y1, x2, y2 = map(int, rect.groups())
            across, along = abs(y2 - y1), abs(x2 - x1)
            if not layers[layer]["horizontal"]:
                across, along = along, across
            found.append((layer, round(across * scale), round(along * scale)))
            continue
        if re.search(r"\bVIRTUAL\b", tokens):
            tokens = re.sub(r"\bVIRTUAL\b\s*\([^)]*\)", " ", tokens)
        points = POINT.findall(tokens)
        leftover = POINT.sub(" ", tokens).split()
        leftover = [word for word in leftover if not re.match(r"^[A-Za-z_][\w\[\]\.\-]*$", word)]
        if leftover:
            raise ParseError(f"net {name}: cannot read {rest[:120]!r}")
        previous = None
        for x, y, _ in points:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous is not None:
                length = abs(x - previous[0]) + abs(y - previous[1])
                found.append((layer, round(width * scale), round(length * scale)))
            previous = (x, y)
    return name, found


def main():
    parser = argparse.ArgumentParser(description="Widths of every wire on M4 to M7 against the width table and the W.3 rules.")
    parser.add_argument("def_file")
    parser.add_argument("tech_lef")
    parser.add_argument("--list", type=int, default=20, help="offending nets to print")
    args = parser.parse_args()

    try:
        layers = read_lef(args.tech_lef)
        lines = open(args.def_file).read().splitlines()
        units = [line for line in lines[:200] if line.startswith("UNITS DISTANCE MICRONS")]
        if not units:
            raise ParseError(f"{args.def_file}: no UNITS line")
        dbu = int(units[0].split()[3])
        rules = read_rules(lines)
        judged = collections.Counter()
        offending = collections.defaultdict(lambda: [0, 0.0])
        reasons = {}
        for section, special in (("SPECIALNETS", True), ("NETS", False)):
            for statement in statements(lines, section):
                name, shapes = shapes_of_net(statement, special, rules, layers, dbu)
                for layer, width, length in shapes:
                    judged[layer] += 1
                    reason = verdict(layers, layer, width)
                    if reason:
                        entry = offending[(layer, name, width)]
                        entry[0] += 1
                        entry[1] += length / 1000
                        reasons[(layer, width)] = reason
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"wire widths: cannot judge: {error}")
        return 2

    if sum(judged.values()) == 0:
        print("wire widths: cannot judge: no wire shape on M4 to M7")
        return 2
    for layer in JUDGED:
        rule = layers[layer]
        print(f"{layer}: {judged[layer]} shapes judged; widths allowed {' '.join(map(str, rule['table']))} nm, "
              f"not even multiples of {rule['width']} nm")
    by_layer = collections.defaultdict(lambda: [0, 0.0, set()])
    for (layer, name, width), (count, length) in offending.items():
        by_layer[layer][0] += count
        by_layer[layer][1] += length
        by_layer[layer][2].add(name)
    for layer in JUDGED:
        if layer in by_layer:
            count, length, names = by_layer[layer]
            print(f"{layer}: {count} offending shapes, {length:.3f} um, on {len(names)} nets")
    for (layer, name, width), (count, length) in sorted(offending.items(), key=lambda item: -item[1][1])[: args.list]:
        print(f"  {name} {layer} {width} nm: {count} shapes, {length:.3f} um ({reasons[(layer, width)]})")
    total = sum(count for count, _ in offending.values())
    if total:
        print(f"wire widths: FAIL, {total} shapes on {len({name for _, name, _ in offending})} nets")
        return 1
    print(f"wire widths: pass, {sum(judged.values())} shapes on M4 to M7")
    return 0


if __name__ == "__main__":
    sys.exit(main())
