import bisect
import json
import os
import re
import time

import odb
from openroad import Design, Tech

flow_dir = os.environ["FLOW_DIR"]
prefix = os.environ["ECO_PREFIX"]
start_db = os.environ.get("ECO_INPUT", f"{flow_dir}/start.odb")
output = os.environ.get("ECO_OUTPUT", f"{flow_dir}/8_patch.odb")
stem = output.removesuffix(".odb")
started = time.time()

tech = Tech()
design = Design(tech)


# Tcl errors come back from evalTclString as plain results, so each command
# runs under catch and a failure stops the stage.
def tcl(command):
    design.evalTclString(f"set ::eco_status [catch {{{command}}} ::eco_result]")
    result = design.evalTclString("set ::eco_result")
    if design.evalTclString("set ::eco_status") != "0":
        raise SystemExit(f"patch: {command.splitlines()[0]}: {result}")
    return result


# The interpreter's env array lacks the variables that make exports.
for name in ("PLATFORM_DIR", "FLOW_DIR", "THREADS"):
    tcl(f"set ::env({name}) {{{os.environ[name]}}}")
tcl("source flow/common.tcl")
tcl(f"read_db {start_db}")
tcl("source $platform/setRC.tcl")
block = design.getBlock()
db = block.getDataBase()


def layout_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pattern_regex(patterns):
    return re.compile("|".join(re.escape(pattern).replace("\\*", ".*") for pattern in patterns.split()) + "$")


# NEW NETLIST
# Yosys writes the patched synthesis as JSON, in which every net bit has a
# number. Pin directions come from the masters in the database.
netlist = json.load(open(f"{flow_dir}/synth.json"))["modules"]["awg_top"]
cells = netlist["cells"]
directions = {}
for cell in cells.values():
    kind = cell["type"]
    if kind in directions:
        continue
    master = db.findMaster(kind)
    if master is None:
        raise SystemExit(f"patch: the new netlist uses {kind}, which the layout's libraries lack")
    directions[kind] = {mterm.getName(): mterm.getIoType() for mterm in master.getMTerms()}


def pin_name(pin, bits, index):
    return f"{pin}[{index}]" if len(bits) > 1 else pin


driver = {}
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if directions[cell["type"]].get(pin_name(pin, bits, index), directions[cell["type"]].get(pin)) == "OUTPUT":
                driver[bit] = (name, pin_name(pin, bits, index))
for port, entry in netlist["ports"].items():
    if entry["direction"] == "input":
        for index, bit in enumerate(entry["bits"]):
            driver[bit] = (None, port if len(entry["bits"]) == 1 else f"{port}[{index}]")


def is_boundary(cell_name):
    master = db.findMaster(cells[cell_name]["type"])
    return master.isSequential() or master.isBlock()


# CHANGED REGISTERS
registers_regex = pattern_regex(os.environ["ECO_REGISTERS"])
registers = sorted(name for name, cell in cells.items() if registers_regex.match(name) and is_boundary(name))
if not registers:
    raise SystemExit(f"patch: no register of the new netlist matches {os.environ['ECO_REGISTERS']}")
for name in registers:
    if block.findInst(layout_name(name)) is None:
        raise SystemExit(f"patch: register {name} of the new netlist is not in the layout")
print(f"patch: {len(registers)} changed registers")

# FAN-IN CONES
# Each cone runs back from a register's D pin to register outputs, macro
# pins and input ports, which the layout has under the same names.
cone = set()
boundary = {}
stack = [cells[name]["connections"]["D"][0] for name in registers]
seen = set()
while stack:
    bit = stack.pop()
    if bit in seen:
        continue
    seen.add(bit)
    if bit not in driver:
        raise SystemExit(f"patch: net bit {bit} of the new netlist has no driver")
    cell_name, pin = driver[bit]
    if cell_name is None:
        bterm = block.findBTerm(layout_name(pin))
        if bterm is None or bterm.getNet() is None:
            raise SystemExit(f"patch: port {pin} is not in the layout")
        boundary[bit] = (bterm.getNet(), bterm)
        continue
    if is_boundary(cell_name):
        inst = block.findInst(layout_name(cell_name))
        iterm = inst.findITerm(pin) if inst else None
        if iterm is None or iterm.getNet() is None:
            raise SystemExit(f"patch: {cell_name}/{pin} of the new netlist has no net in the layout")
        boundary[bit] = (iterm.getNet(), inst)
        continue
    cone.add(cell_name)
    cell = cells[cell_name]
    for input_pin, bits in cell["connections"].items():
        for index, input_bit in enumerate(bits):
            if directions[cell["type"]].get(pin_name(input_pin, bits, index), directions[cell["type"]].get(input_pin)) == "INPUT":
                if isinstance(input_bit, str):
                    raise SystemExit(f"patch: {cell_name}/{input_pin} is tied to {input_bit} without a tie cell")
                stack.append(input_bit)

# NEW CELLS AND NETS
added = []
new_nets = {}
changed = set()
cell_of = {}


def new_net(bit):
    if bit not in new_nets:
        name = f"{prefix}net_{len(new_nets) + 1}"
        if block.findNet(name) is not None:
            raise SystemExit(f"patch: net {name} is already in the layout")
        new_nets[bit] = odb.dbNet.create(block, name)
    return new_nets[bit]


def layout_net(bit):
    if bit in boundary:
        return boundary[bit][0]
    return new_net(bit)


for count, cell_name in enumerate(sorted(cone, key=lambda name: (len(name), name)), 1):
    cell = cells[cell_name]
    name = f"{prefix}cell_{count}"
    if block.findInst(name) is not None:
        raise SystemExit(f"patch: instance {name} is already in the layout")
    inst = odb.dbInst.create(block, db.findMaster(cell["type"]), name)
    inst.setSourceType("TIMING")
    cell_of[cell_name] = inst
    added.append((inst, cell_name))

used = set()
for cell_name in cone:
    cell = cells[cell_name]
    for pin, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if directions[cell["type"]].get(pin_name(pin, bits, index), directions[cell["type"]].get(pin)) == "INPUT":
                used.add(bit)
for name in registers:
    used.add(cells[name]["connections"]["D"][0])

for cell_name, inst in cell_of.items():
    cell = cells[cell_name]
    for pin, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if bit not in used:
                continue
            net = layout_net(bit)
            inst.findITerm(pin_name(pin, bits, index)).connect(net)
            changed.add(net.getName())

# D PINS
old_nets = []
for name in registers:
    data = block.findInst(layout_name(name)).findITerm("D")
    old = data.getNet()
    data.disconnect()
    net = layout_net(cells[name]["connections"]["D"][0])
    data.connect(net)
    changed.add(net.getName())
    if old is not None:
        old_nets.append(old)
        changed.add(old.getName())

# DEAD GATES
# An old cell goes once nothing reads any of its outputs, and the nets on
# its inputs are looked at again. Registers, macros, clock-tree cells,
# taps, fill and cells that are not to be touched stay.
removed = []
destroyed_nets = set()


def reads(net):
    return any(iterm.isInputSignal() for iterm in net.getITerms()) or len(net.getBTerms()) > 0


def sweepable(inst):
    master = inst.getMaster()
    if master.getType() not in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW") or master.isSequential() or inst.isDoNotTouch():
        return False
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.getNet() is not None]
    return not any(net.getSigType() == "CLOCK" for net in nets)


work = list(old_nets)
while work:
    net = work.pop()
    if net.getName() in destroyed_nets or reads(net):
        continue
    for output_iterm in [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]:
        inst = output_iterm.getInst()
        if not sweepable(inst):
            continue
        outputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
        if any(reads(other) for other in outputs):
            continue
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        removed.append((inst.getName(), inst.getMaster().getName(), "swept"))
        odb.dbInst.destroy(inst)
        for input_net in inputs:
            if not input_net.isSpecial():
                changed.add(input_net.getName())
                work.append(input_net)
        for output_net in outputs:
            if output_net.getName() != net.getName() and not output_net.getITerms() and not output_net.getBTerms():
                destroyed_nets.add(output_net.getName())
                odb.dbNet.destroy(output_net)
    if not net.getITerms() and not net.getBTerms():
        destroyed_nets.add(net.getName())
        odb.dbNet.destroy(net)
changed -= destroyed_nets
dead = len(removed)

# FIRST PLACE
# Each new cell goes to the mean of the pins it connects to: the drivers
# of its inputs from the layout, the flops that it feeds and the other new
# cells, found by repeated averaging.


def centre(obj):
    box = obj.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


anchors = {inst.getName(): [] for inst, _ in added}
links = {inst.getName(): set() for inst, _ in added}
for cell_name, inst in cell_of.items():
    for pin, bits in cells[cell_name]["connections"].items():
        for bit in bits:
            if bit in boundary:
                anchors[inst.getName()].append(centre(boundary[bit][1]))
for name in registers:
    bit = cells[name]["connections"]["D"][0]
    if bit in driver and driver[bit][0] in cell_of:
        anchors[cell_of[driver[bit][0]].getName()].append(centre(block.findInst(layout_name(name))))
for net in new_nets.values():
    names = [iterm.getInst().getName() for iterm in net.getITerms() if iterm.getInst().getName() in links]
    for name in names:
        links[name].update(other for other in names if other != name)

def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


middle = mean([point for group in anchors.values() for point in group])
place = {name: middle for name in anchors}
for _ in range(200):
    place = {name: mean(anchors[name] + [place[other] for other in links[name]]) if anchors[name] or links[name] else middle
             for name in place}
for inst, _ in added:
    x, y = place[inst.getName()]
    inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
    inst.setPlacementStatus("PLACED")

# FREE SITES
# The swept cells leave gaps in the rows. A new cell whose first place has
# a gap wide enough within ECO_GAP_REACH_UM is sent to the nearest one, so
# that fewer fillers have to make room.
rows = {}
for row in block.getRows():
    box = row.getBBox()
    rows[box.yMin()] = (box.xMin(), box.xMax(), row.getSite().getWidth(), row.getOrient())
row_ys = sorted(rows)
taken = {y: [] for y in rows}
for inst in block.getInsts():
    if inst.getName() in anchors:
        continue
    box = inst.getBBox()
    for y in row_ys[bisect.bisect_left(row_ys, box.yMin()):bisect.bisect_left(row_ys, box.yMax())]:
        taken[y].append((box.xMin(), box.xMax()))
gaps = []
for y, (left, right, _, _) in rows.items():
    edge = left
    for x0, x1 in sorted(taken[y]):
        if x0 > edge:
            gaps.append([y, edge, x0])
        edge = max(edge, x1)
    if right > edge:
        gaps.append([y, edge, right])
reach = float(os.environ["ECO_GAP_REACH_UM"]) * block.getDbUnitsPerMicron()
in_gaps = 0
for inst, _ in sorted(added, key=lambda entry: -entry[0].getMaster().getWidth()):
    width = inst.getMaster().getWidth()
    x, y = place[inst.getName()]
    best = None
    for gap in gaps:
        if gap[2] - gap[1] < width:
            continue
        spot = min(max(x - width / 2, gap[1]), gap[2] - width)
        distance = abs(spot + width / 2 - x) + abs(gap[0] + inst.getMaster().getHeight() / 2 - y)
        if distance <= reach and (best is None or distance < best[0]):
            best = (distance, gap, spot)
    if best is None:
        continue
    _, gap, spot = best
    _, _, site, orient = rows[gap[0]]
    spot = gap[1] + (int(spot) - gap[1]) // site * site
    inst.setOrient(orient)
    inst.setLocation(spot, gap[0])
    place[inst.getName()] = (spot + width / 2, gap[0] + inst.getMaster().getHeight() / 2)
    gaps.remove(gap)
    gaps += [entry for entry in ([gap[0], gap[1], spot], [gap[0], spot + width, gap[2]]) if entry[2] > entry[1]]
    in_gaps += 1
print(f"patch: {in_gaps} of {len(added)} new cells sent to the sites of swept cells")

# LEGALIZATION
# Fillers are taken out so that the new cells find free sites, and every
# other cell is locked so that only the new ones move. Fillers that no new
# cell covers go back under their own names and places afterwards, so
# that they stay start cells. The fill stage fills what is left.
fillers = []
for inst in block.getInsts():
    if inst.getMaster().getType() == "CORE_SPACER":
        fillers.append((inst.getName(), inst.getMaster(), inst.getLocation(), inst.getOrient(), inst.getPlacementStatus(),
                        inst.getSourceType()))
        odb.dbInst.destroy(inst)
locked = []
for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED" and inst.getName() not in anchors:
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")

moved = [abs(inst.getLocation()[0] + inst.getMaster().getWidth() / 2 - place[inst.getName()][0])
         + abs(inst.getLocation()[1] + inst.getMaster().getHeight() / 2 - place[inst.getName()][1]) for inst, _ in added]
micron = block.getDbUnitsPerMicron()

covered = {}
for inst, _ in added:
    box = inst.getBBox()
    covered.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
for name, master, (x, y), orient, status, source in fillers:
    if any(x < right and x + master.getWidth() > left for left, right in covered.get(y, [])):
        removed.append((name, master.getName(), "covered"))
        continue
    inst = odb.dbInst.create(block, master, name)
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus(status)
    inst.setSourceType(source)
tcl("global_connect")

# CHECKS
tcl("check_placement -verbose")
dangling = []
for inst, _ in added:
    for iterm in inst.getITerms():
        if not iterm.isInputSignal():
            continue
        net = iterm.getNet()
        if net is None or not any(other.isOutputSignal() for other in net.getITerms()) and not net.getBTerms():
            dangling.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
for name in sorted(changed):
    net = block.findNet(name)
    if net is None:
        raise SystemExit(f"patch: changed net {name} is gone")
    if any(iterm.isInputSignal() for iterm in net.getITerms()) and not any(iterm.isOutputSignal() for iterm in net.getITerms()) \
            and not net.getBTerms():
        dangling.append(name)
if dangling:
    raise SystemExit(f"patch: {len(dangling)} inputs or nets without a driver: {dangling[:10]}")

# LISTS BESIDE THE DATABASE
with open(f"{stem}_added.txt", "w") as handle:
    for inst, cell_name in added:
        handle.write(f"{inst.getName()} {inst.getMaster().getName()} {cell_name}\n")
with open(f"{stem}_removed.txt", "w") as handle:
    for name, master, reason in removed:
        handle.write(f"{name} {master} {reason}\n")
with open(f"{stem}_nets.txt", "w") as handle:
    for name in sorted(changed):
        handle.write(f"{name}\n")
tcl(f"write_db {output}")
print(f"patch: {len(added)} cells added, {len(removed)} removed ({dead} dead gates, {len(removed) - dead} fillers under new cells), "
      f"{len(changed)} nets changed, {len(new_nets)} of them new, {len(destroyed_nets)} nets gone")
print(f"patch: new cells moved {max(moved) / micron:.2f} um at most from their first place, {sum(moved) / len(moved) / micron:.2f} um on average")

# TIMING OF THE PATCHED PATHS
# Parasitics are estimated from placement for every net, in F1 at SS.
tcl("set ::clock_tree_built 1")
tcl("read_constraints constraints/f1.sdc")
tcl("check_constraints")
tcl("estimate_parasitics -placement")
names = " ".join(f"{{{layout_name(name)}}}" for name in registers)
tcl(f"set ::data_pins [lmap name [list {names}] {{sta::find_pin $name/D}}]")
setup = [float(slack) for slack in tcl("lmap pin $::data_pins {get_property $pin slack_max}").split()]
hold = [float(slack) for slack in tcl("lmap pin $::data_pins {get_property $pin slack_min}").split()]
tcl(f"report_checks -path_delay max -to $::data_pins -format full_clock_expanded > {stem}_paths.txt")
tcl(f"report_checks -path_delay min -to $::data_pins -format full_clock_expanded >> {stem}_paths.txt")
print(f"patch: F1 at SS, estimated parasitics, D pins of the changed registers: worst setup slack {min(setup):.1f} ps, "
      f"worst hold slack {min(hold):.1f} ps, {sum(slack < 0 for slack in hold)} below 0 ps in hold")
print(f"patch: {time.time() - started:.0f} s")
