import os
import re
import sys

import odb

# TARGETS OF THE FLOORPLAN
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 1.5
ASPECT = 1.5
PLAN_SIDES = {"clock": "north", "ahb": "north", "stream": "west", "converter": "east", "test": "south"}
CHANNEL_RANGE = (8.0, 12.0)
WEST_SPAN = 95.0
CHAINS = 16
DOMAINS = {"core", "stream", "ahb"}
TOP_LAYER = "M7"
CLOCK_ROOTS = {
    "u_clock_mux.u_final_gate": "core",
    "u_s_clock_bypass.u_clock_gate": "stream",
    "u_h_clock_bypass.u_clock_gate": "ahb",
}
SETTINGS = ["CORE_WIDTH", "CORE_HEIGHT", "UTILIZATION_PCT", "MACRO_CHANNEL", "MACRO_HALO_X",
            "MACRO_HALO_Y", "PIN_SIDES", "PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL",
            "SIGNAL_TOP_LAYER", "SCAN_CHAINS"]
BUFFERS = re.compile(r"^(BUF|HB)")

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def stop(message):
    print(f"check-floorplan: {message}")
    print("check-floorplan: FAIL")
    sys.exit(1)


def clean(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    missing = [name for name in SETTINGS if name not in settings]
    if missing:
        stop(f"{path} lacks {', '.join(missing)}")
    return settings


def read_block(path):
    if not os.path.isfile(path):
        stop(f"missing database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        stop(f"{path} holds no design")
    return db, chip.getBlock()


def area(box):
    return (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


if len(sys.argv) not in (3, 4):
    stop("usage: check_floorplan.py PLACED.odb flow/config.mk [FIRST_SCAN.odb]")
placed_path, config_path = sys.argv[1], sys.argv[2]
start_path = sys.argv[3] if len(sys.argv) == 4 else os.path.join(os.path.dirname(placed_path), "scan_swap.odb")
if not os.path.isfile(config_path):
    stop(f"missing settings {config_path}")
settings = read_settings(config_path)
db, block = read_block(placed_path)
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
die = block.getDieArea()

# SETTINGS AGAINST THE PLAN
sides = dict(entry.split(":") for entry in settings["PIN_SIDES"].split())
for interface, side in PLAN_SIDES.items():
    check(sides.get(interface) == side,
          f"settings put the {interface} pins on the {sides.get(interface)} edge, the floorplan has them on the {side} edge")
width, height = float(settings["CORE_WIDTH"]), float(settings["CORE_HEIGHT"])
check(abs(width / height - ASPECT) <= 0.01, f"settings give a {width} x {height} um core, not 3:2")
check(float(settings["UTILIZATION_PCT"]) == UTILIZATION_PCT, f"settings aim at {settings['UTILIZATION_PCT']}% utilization")
channel = float(settings["MACRO_CHANNEL"])
check(CHANNEL_RANGE[0] <= channel <= CHANNEL_RANGE[1], f"settings give {channel} um pin channels")
check(settings["SIGNAL_TOP_LAYER"] == TOP_LAYER, f"settings route signals up to {settings['SIGNAL_TOP_LAYER']}")
chain_counts = {}
for entry in settings["SCAN_CHAINS"].split():
    domain, count = entry.split(":")
    chain_counts[domain] = int(count)
check(set(chain_counts) == DOMAINS and sum(chain_counts.values()) == CHAINS,
      f"settings give chains {chain_counts}, not {CHAINS} over the core, stream and AHB trees")

# OUTLINE AND UTILIZATION
core_width, core_height = (core.xMax() - core.xMin()) / dbu, (core.yMax() - core.yMin()) / dbu
check(abs(core_width - width) < 0.06 and abs(core_height - height) < 0.06,
      f"core is {core_width:.2f} x {core_height:.2f} um, settings give {width} x {height}")
start_db, start_block = read_block(start_path)
used = sum(area(inst.getBBox()) for inst in start_block.getInsts())
start_utilization = 100.0 * used / area(start_block.getCoreArea())
check(abs(start_utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
      f"starting utilization with scan flops is {start_utilization:.1f}%")
placed_utilization = 100.0 * sum(area(inst.getBBox()) for inst in block.getInsts()) / area(core)

# MACROS
banks, table = {}, None
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isBlock():
        continue
    name = clean(inst.getName())
    match = re.match(r"^u_playback_mem\.g_bank\[(\d)\]\.u_sram\.u_ram$", name)
    if master.getName() == "fakeram_256x64" and match:
        banks[int(match.group(1))] = inst
    elif master.getName() == "fakeram7_256x32" and name == "u_sequencer.u_table.u_ram":
        table = inst
    else:
        check(False, f"macro {name} has no place in the floorplan")
if not check(sorted(banks) == list(range(8)) and table is not None, "the eight banks and the segment table are not all there"):
    stop("; ".join(failures))

tolerance = 0.1 * dbu
for bank, inst in banks.items():
    box = inst.getBBox()
    row, column = divmod(bank, 4)
    expected = ["MY", "R0", "MY", "R0"][column]
    check(inst.getOrient() == expected, f"bank {bank} is {inst.getOrient()}, the floorplan has {expected}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"bank {bank} is not fixed")
    if row == 0:
        check(box.yMin() - core.yMin() <= tolerance, f"bank {bank} is not flush with the south core edge")
    else:
        check(core.yMax() - box.yMax() <= tolerance, f"bank {bank} is not flush with the north core edge")
    check((box.xMax() - core.xMin()) / dbu <= WEST_SPAN, f"bank {bank} reaches past the west {WEST_SPAN} um")
for first in (0, 4):
    boxes = [banks[first + column].getBBox() for column in range(4)]
    check(boxes[0].xMin() - core.xMin() <= tolerance, f"bank {first} is not flush with the west core edge")
    for left, right, gap in ((0, 1, channel), (1, 2, 0.0), (2, 3, channel)):
        measured = (boxes[right].xMin() - boxes[left].xMax()) / dbu
        check(abs(measured - gap) <= 0.1, f"banks {first + left} and {first + right} stand {measured:.2f} um apart, not {gap}")
table_box = table.getBBox()
check(table.getOrient() == "MY", f"the segment table is {table.getOrient()}, the floorplan has MY")
check(table_box.yMin() - core.yMin() <= tolerance, "the segment table is not on the south core edge")
check(abs(table_box.xMin() - banks[3].getBBox().xMax()) <= tolerance, "the segment table is not just east of the south row")
macros = list(banks.values()) + [table]
for index, inst in enumerate(macros):
    box = inst.getBBox()
    check(box.xMin() >= core.xMin() and box.yMin() >= core.yMin() and box.xMax() <= core.xMax() and box.yMax() <= core.yMax(),
          f"{clean(inst.getName())} lies outside the core")
    for other in macros[index + 1:]:
        other_box = other.getBBox()
        check(not overlaps((box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                           (other_box.xMin(), other_box.yMin(), other_box.xMax(), other_box.yMax())),
              f"{clean(inst.getName())} overlaps {clean(other.getName())}")

# KEEP-OUTS
halo_x, halo_y = float(settings["MACRO_HALO_X"]) * dbu, float(settings["MACRO_HALO_Y"]) * dbu
keep_outs = [(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
             for box in (inst.getBBox() for inst in macros)]
intruders = []
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    box = inst.getBBox()
    cell = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    if any(overlaps(cell, keep_out) for keep_out in keep_outs):
        intruders.append(clean(inst.getName()))
check(not intruders, f"{len(intruders)} cells inside the macro keep-outs, e.g. {intruders[:3]}")
region = block.findRegion("clock_mux")
if check(region is not None, "the clock mux has no region"):
    fence = region.getBoundaries()[0]
    outside = [clean(inst.getName()) for inst in block.getInsts()
               if clean(inst.getName()).startswith("u_clock_mux.")
               and not (fence.xMin() <= inst.getLocation()[0] < fence.xMax() and fence.yMin() <= inst.getLocation()[1] < fence.yMax())]
    check(not outside, f"clock mux cells outside their region: {outside[:3]}")

# PINS
def interface_of(name):
    if name in ("clk_a", "clk_b", "scan_clk", "core_rst_n"):
        return "clock"
    if name.startswith("dac_"):
        return "converter"
    if name.startswith("s_clk") or name.startswith("s_aresetn") or name.startswith("s_axis_"):
        return "stream"
    if name in ("test_mode", "scan_en") or name.startswith("scan_in") or name.startswith("scan_out"):
        return "test"
    if name.startswith("h"):
        return "ahb"
    return None


def side_of(x, y):
    if y >= die.yMax():
        return "north"
    if y <= die.yMin():
        return "south"
    if x >= die.xMax():
        return "east"
    if x <= die.xMin():
        return "west"
    return "inside"


tech = db.getTech()
top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
centre = (die.xMin() + die.xMax()) / 2
stripe = (core.yMax() - core.yMin()) / 4
positions = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    pins = bterm.getBPins()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {shape.getTechLayer().getName() for pin in pins for shape in pin.getBoxes()}
        check(layers == {TOP_LAYER}, f"supply pins of {name} lie on {sorted(layers)}, not {TOP_LAYER}")
        continue
    if not check(len(pins) == 1, f"port {name} has {len(pins)} pins"):
        continue
    shape = pins[0].getBoxes()[0]
    box = pins[0].getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    side = side_of(box.xMax() if box.xMax() >= die.xMax() else box.xMin(),
                   box.yMax() if box.yMax() >= die.yMax() else box.yMin())
    interface = interface_of(name)
    check(interface is not None, f"port {name} belongs to no interface")
    check(side == PLAN_SIDES.get(interface), f"port {name} is on the {side} edge, the floorplan has {PLAN_SIDES.get(interface)}")
    layer = shape.getTechLayer()
    expected_layer = settings["PIN_LAYER_VERTICAL"] if side in ("north", "south") else settings["PIN_LAYER_HORIZONTAL"]
    check(layer.getName() == expected_layer and layer.getRoutingLevel() <= top_level, f"port {name} is on {layer.getName()}")
    positions[name] = (x, y)
clock_x = [positions[name][0] for name in ("clk_a", "clk_b", "scan_clk", "core_rst_n") if name in positions]
check(clock_x and max(abs(x - centre) for x in clock_x) <= 5 * dbu, "the clock pins are not at the north centre")
ahb_x = [x for name, (x, y) in positions.items() if interface_of(name) == "ahb"]
check(clock_x and ahb_x and min(ahb_x) > max(clock_x), "AHB pins are not east of the clock pins")
test_x = [x for name, (x, y) in positions.items() if interface_of(name) == "test"]
check(test_x and min(test_x) >= centre, "test pins are not in the east half of the south edge")
for name, (x, y) in positions.items():
    match = re.match(r"^dac_data\[(\d+)\]$", name)
    if match:
        lane = int(match.group(1)) // 14
        stripe_top = core.yMax() - lane * stripe
        check(stripe_top - stripe <= y <= stripe_top, f"{name} lies outside lane {lane}'s stripe")

# SCAN CHAINS
def reach(net):
    """Scan inputs and ports fed by a net, through buffers and the scan_out gates."""
    scan_inputs, ports, nets = [], set(), [net]
    while nets:
        current = nets.pop()
        ports.update(bterm.getName() for bterm in current.getBTerms())
        for load in current.getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and load.getMTerm().getName() == "SI":
                scan_inputs.append(inst)
            elif BUFFERS.match(master) or (inst.getName().startswith("scan_out_gate_") and load.getMTerm().getName() == "A"):
                output = next(term for term in inst.getITerms() if term.isOutputSignal())
                if output.getNet() is not None:
                    nets.append(output.getNet())
    return scan_inputs, ports


def clock_domain(inst):
    iterm = inst.findITerm("CLK")
    for _ in range(8):
        net = iterm.getNet()
        if net is None:
            return None
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        name = clean(driver.getInst().getName())
        if name in CLOCK_ROOTS:
            return CLOCK_ROOTS[name]
        master = driver.getInst().getMaster().getName()
        if master.startswith("ICG"):
            iterm = driver.getInst().findITerm("CLK")
        elif BUFFERS.match(master):
            iterm = driver.getInst().findITerm("A")
        else:
            return None
    return None


scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
chained = set()
lengths = {}
for chain in range(CHAINS):
    port = block.findBTerm(f"scan_in[{chain}]")
    if not check(port is not None and port.getNet() is not None, f"scan_in[{chain}] is missing"):
        continue
    net, members, ended = port.getNet(), [], False
    while len(members) <= len(scan_flops):
        scan_inputs, ports = reach(net)
        if f"scan_out[{chain}]" in ports:
            ended = True
            break
        if len(scan_inputs) != 1:
            break
        members.append(scan_inputs[0])
        net = scan_inputs[0].findITerm("QN").getNet()
    if not check(ended and members, f"chain {chain} does not run from scan_in[{chain}] to scan_out[{chain}]"):
        continue
    domains = {clock_domain(inst) for inst in members}
    check(len(domains) == 1 and None not in domains, f"chain {chain} mixes clock trees {sorted(map(str, domains))}")
    last = clean(members[-1].getName())
    check(not re.search(r"\.stage1(\[|_reg)", last), f"chain {chain} ends on a synchronizer's first stage, {last}")
    lengths.setdefault(next(iter(domains)), []).append(len(members))
    chained.update(inst.getName() for inst in members)
check(chained == scan_flops, f"{len(scan_flops - chained)} scan flops are on no chain")
for domain, counts in lengths.items():
    check(len(counts) == chain_counts.get(domain), f"{len(counts)} chains on the {domain} tree, settings give {chain_counts.get(domain)}")
    check(max(counts) - min(counts) <= 2, f"chains on the {domain} tree are unbalanced: {counts}")

# ROUTING LAYERS
maximum = block.getMaxRoutingLayer()
check(0 < maximum <= top_level, f"the database allows signal routing up to level {maximum}, not {TOP_LAYER}")

# RESULT
print(f"check-floorplan: core {core_width:.2f} x {core_height:.2f} um, starting utilization {start_utilization:.1f}%, placed {placed_utilization:.1f}%")
print(f"check-floorplan: chain lengths {dict((domain, sorted(counts)) for domain, counts in lengths.items())}")
for message in failures:
    print(f"check-floorplan: {message}")
print("check-floorplan: FAIL" if failures else "check-floorplan: PASS")
sys.exit(1 if failures else 0)
