# deliberate test bug: one link of a scan chain in a built netlist is cut (link) or its flop never shifts (enable).
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*SDFHx\d+_ASAP7_75t_(?:R|L|SL)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("damage", choices=["link", "enable"])
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# FLOP OUTPUTS
flops = []
outputs = {}
for match in SCAN_FLOP.finditer(text):
    pins = {pin: net.strip() for pin, net in PIN.findall(match.group(2))}
    flops.append((match, pins))
    for pin in ("Q", "QN"):
        if pin in pins:
            outputs[pins[pin]] = match.group(1)

# The first flop fed straight from another flop is damaged, so that the
# break sits inside a chain and not at a port.
for match, pins in flops:
    if pins.get("SI") in outputs:
        break
else:
    sys.exit("break_scan_chain: no flop-to-flop link found")

pin = "SI" if args.damage == "link" else "SE"
replacement = "scan_link_cut" if args.damage == "link" else "1'b0"
body = re.sub(rf"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)", f".{pin}({replacement})", match.group(2), count=1)
text = text[:match.start(2)] + body + text[match.end(2):]
with open(args.netlist, "w") as handle:
    handle.write(text)
print(f"break_scan_chain: {match.group(1)} {pin} now {replacement}, after {outputs[pins['SI']]}")
