# Placed database and flow settings against the floorplan and scan targets

import re
import sys
import tomllib
from pathlib import Path

import odb

UTILIZATION_START = 0.54
UTILIZATION_PLACED_MAX = 0.66
M6_RESERVED_SHARE = 1 / 3
PIN_LAYER = "M5"

# Pins of the partition edges, in PHY order west to east on the south edge.
SOUTH_GROUPS = [
    r"phy_wd_pc0_.*",
    r"(rd|rck)_pc0_dw0.*",
    r"(rd|rck)_pc0_dw1.*",
    r"phy_(row|col)_.*|rck_rst_n",
    r"(rd|rck)_pc1_dw0.*",
    r"(rd|rck)_pc1_dw1.*",
    r"phy_wd_pc1_.*",
]
NORTH = r"dn_.*|up_.*|ck_core|core_rst_n|channel_odd|scan_.*|test_mode"

# Top outline: partitions along the south edge, SRAMs and class ports along the north edge.
CHANNEL_WIDTH_MAX_UM = 12.0
CLOCK_OFFSET_MAX_UM = 5.0
CLASSES = 4

# Registers that the specification keeps out of the scan chains: the two-flop
# reset synchronizers (rst_n at the top, and in each dword of a partition the
# read-path one and the write pointer's), by name, and how many each level
# holds. Synthesis joins the hierarchy with "/" where it keeps a module and
# with "." where it flattens.
PLAIN_REGISTERS = {
    "hbmc_channel": (r"g_dword\\\[[0-3]\\\]\.u_elastic_buffer[./]u_(pointer_)?reset_sync\.stage[12](\$.*)?", 16),
    "chalet_hbmc": (r"u_reset[./]u_sync\.stage[12](\$.*)?", 2),
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"ok   {message}")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(value):
    return value / block.getDefUnits()


if len(sys.argv) != 3:
    sys.exit("usage: check_floorplan.py DATABASE CONFIG")
database_path, config_path = sys.argv[1:]

try:
    settings = read_settings(config_path)
except OSError as error:
    sys.exit(f"FAIL cannot read the flow settings: {error}")
design = settings.get("DESIGN_NAME")
if design not in PLAIN_REGISTERS:
    sys.exit(f"FAIL DESIGN_NAME in {config_path} is {design}, not one of the project's levels")
limits_path = Path(sys.argv[0]).resolve().parents[1] / "signoff" / f"{design}.limits.toml"
try:
    limits = tomllib.loads(limits_path.read_text())
except (OSError, tomllib.TOMLDecodeError) as error:
    sys.exit(f"FAIL cannot read the limits: {error}")

db = odb.dbDatabase.create()
if not Path(database_path).is_file() or odb.read_db(db, database_path) is None:
    sys.exit(f"FAIL cannot read the database {database_path}")
block = db.getChip().getBlock()
if block.getName() != design:
    sys.exit(f"FAIL the database holds {block.getName()}, the settings {design}")
tech = db.getTech()
die = block.getDieArea()
core = block.getCoreArea()
partition = design == "hbmc_channel"

# routing layers
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
if settings.get("MAX_ROUTING_LAYER") != top_layer:
    fail(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the limit {top_layer}")
else:
    passed(f"signals route up to {top_layer}")
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        continue
    layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
    if layers != {supply_layer}:
        fail(f"supply {bterm.getName()} has pins on {sorted(layers)}, not {supply_layer}")
    else:
        passed(f"supply {bterm.getName()} pins on {supply_layer}")

# utilization
core_area = core.dx() * core.dy()
cell_area = 0
macro_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macro_area += master.getWidth() * master.getHeight()
    elif not master.isFiller() and master.getType() != "CORE_WELLTAP":
        cell_area += master.getWidth() * master.getHeight()
utilization = cell_area / (core_area - macro_area)
if partition and not UTILIZATION_START - 0.02 <= utilization <= UTILIZATION_PLACED_MAX:
    fail(f"utilization {utilization:.1%}, outside {UTILIZATION_START - 0.02:.0%} to {UTILIZATION_PLACED_MAX:.0%}")
else:
    passed(f"utilization {utilization:.1%} of {microns(core.dx()):.2f} x {microns(core.dy()):.2f} um")

# M6 reservation
if partition:
    bands = [obstruction.getBBox() for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer().getName() == "M6"]
    reserved = sum(band.yMax() - band.yMin() for band in bands)
    pitch = tech.findLayer("M6").getPitch()
    if reserved < M6_RESERVED_SHARE * die.dy() - len(bands) * pitch:
        fail(f"M6 bands cover {reserved / die.dy():.1%} of the height")
    else:
        passed(f"{len(bands)} M6 bands cover {reserved / die.dy():.1%} of the height")
    for band in bands:
        if band.xMin() > die.xMin() or band.xMax() < die.xMax():
            fail(f"M6 band at {microns(band.yMin()):.2f} um does not span the die")
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is None or layer.getName() != "M6":
                    continue
                for band in bands:
                    if box.yMax() > band.yMin() and box.yMin() < band.yMax():
                        fail(f"{net.getName()} has M6 at {microns(box.yMin()):.2f} um, inside a band")

# pin sides and order
if partition:
    south = []
    north = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"port {bterm.getName()} has no pin")
            continue
        box = boxes[0]
        if box.getTechLayer().getName() != PIN_LAYER:
            fail(f"port {bterm.getName()} is on {box.getTechLayer().getName()}")
        x = (box.xMin() + box.xMax()) // 2
        if box.yMin() == die.yMin():
            south.append((x, bterm.getName()))
        elif box.yMax() == die.yMax():
            north.append((x, bterm.getName()))
        else:
            fail(f"port {bterm.getName()} is on neither the south nor the north edge")
    for x, name in north:
        if not re.fullmatch(NORTH, name):
            fail(f"port {name} is on the north edge")
    order = [next((index for index, group in enumerate(SOUTH_GROUPS) if re.fullmatch(group, name)), None)
             for x, name in sorted(south)]
    if None in order:
        for (x, name), group in zip(sorted(south), order):
            if group is None:
                fail(f"port {name} is on the south edge")
    elif order != sorted(order) or len(set(order)) != len(SOUTH_GROUPS):
        fail("south edge pins are not in PHY order")
    else:
        passed(f"{len(south)} PHY pins on the south edge in PHY order, {len(north)} on the north edge")
    buses = {}
    for x, name in sorted(south) + sorted(north):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
    for bus, bits in buses.items():
        if bits != sorted(bits):
            fail(f"bits of {bus} are not in order along the edge")
    positions = dict((name, x) for x, name in south)
    for pc in (0, 1):
        for dw in (0, 1):
            data = [x for x, name in south if name.startswith(f"rd_pc{pc}_dw{dw}_")]
            clock = positions.get(f"rck_pc{pc}_dw{dw}")
            if clock is None or not min(data) < clock < max(data):
                fail(f"rck_pc{pc}_dw{dw} is not among its dword's pins")
    passed("read clocks checked against their dwords")

# macros are fixed and face east or west
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
for inst in macros:
    if not inst.isFixed():
        fail(f"macro {inst.getName()} is not fixed")
    if inst.getOrient() not in ("R0", "MY"):
        fail(f"macro {inst.getName()} is {inst.getOrient()}, its pins do not face east or west")
if macros:
    passed(f"{len(macros)} macros checked")

# partitions in channel order along the south edge
if not partition:
    copies = sorted((inst.getBBox().xMin(), inst.getName(), inst) for inst in macros
                    if inst.getMaster().getName() == "hbmc_channel")
    names = [name for x, name, inst in copies]
    if names != [f"u_ch{channel}" for channel in range(len(copies))] or len(copies) != 8:
        fail(f"partitions west to east are {names}")
    try:
        standoff = round(float(settings["PARTITION_STANDOFF"]) * block.getDefUnits())
    except (KeyError, ValueError):
        standoff = None
        fail("PARTITION_STANDOFF is not set to a number of microns")
    for x, name, inst in copies:
        if inst.getOrient() != "R0":
            fail(f"{name} is not upright")
        if standoff is not None and inst.getBBox().yMin() - die.yMin() != standoff:
            fail(f"{name} stands {microns(inst.getBBox().yMin() - die.yMin()):.3f} um off the south edge, "
                 f"not {microns(standoff):.3f}")
    gaps = [copies[index + 1][2].getBBox().xMin() - copies[index][2].getBBox().xMax()
            for index in range(len(copies) - 1)]
    if gaps and not 0 <= min(gaps) <= max(gaps) <= CHANNEL_WIDTH_MAX_UM * block.getDefUnits():
        fail(f"channels between partitions are {microns(min(gaps)):.2f} to {microns(max(gaps)):.2f} um")
    elif gaps and standoff is not None:
        passed(f"partitions ch0 to ch7 {microns(standoff):.3f} um off the south edge, "
               f"channels {microns(max(gaps)):.2f} um")

# SRAMs by class along the north edge, each pair's pins facing the logic between
if not partition:
    region_width = die.dx() / CLASSES
    pairs = {}
    for inst in macros:
        if inst.getMaster().getName() != "fakeram7_64x256":
            continue
        match = re.search(r"g_class\\?\[(\d)\\?\].*(write_buffer|response)", inst.getName())
        box = inst.getBBox()
        if match is None:
            fail(f"SRAM {inst.getName()} belongs to no class buffer")
            continue
        region = int(match.group(1))
        if not region * region_width <= box.xMin() - die.xMin() < box.xMax() - die.xMin() <= (region + 1) * region_width:
            fail(f"SRAM {inst.getName()} lies outside the region of class {region}")
        if core.yMax() - box.yMax() > block.getDefUnits():
            fail(f"SRAM {inst.getName()} is not along the north edge")
        pairs.setdefault(match.groups(), []).append(inst)
    for key, banks in pairs.items():
        banks.sort(key=lambda inst: inst.getBBox().xMin())
        if [inst.getOrient() for inst in banks] != ["MY", "R0"]:
            fail(f"SRAMs of class {key[0]} {key[1]} do not face each other")
    if len(pairs) == 2 * CLASSES and not any("SRAM" in message for message in failures):
        passed(f"{2 * len(pairs)} SRAMs in facing pairs along the north edge")

# top ports: class ports on the north edge in class order, PHY ports on the south edge
if not partition:
    classes = []
    clock = None
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            fail(f"port {bterm.getName()} has no pin")
            continue
        box = boxes[0]
        x = (box.xMin() + box.xMax()) // 2
        if bterm.getName().startswith("ch"):
            if box.yMin() != die.yMin():
                fail(f"PHY port {bterm.getName()} is not on the south edge")
            partition_box = block.findInst(f"u_ch{bterm.getName()[2]}").getBBox()
            if box.yMax() >= partition_box.yMin():
                fail(f"PHY port {bterm.getName()} touches its partition, so its net gets no wire")
        elif box.yMax() != die.yMax():
            fail(f"port {bterm.getName()} is not on the north edge")
        elif bterm.getName().startswith("cl"):
            classes.append((x, int(bterm.getName()[2])))
        elif bterm.getName() == "ck_core":
            clock = x
    order = [number for x, number in sorted(classes)]
    if order != sorted(order):
        fail("class ports are not in class order along the north edge")
    else:
        passed(f"{len(classes)} class port pins on the north edge in class order")
    middle = (die.xMin() + die.xMax()) / 2
    if clock is None or abs(clock - middle) > CLOCK_OFFSET_MAX_UM * block.getDefUnits():
        fail("ck_core is not at the middle of the north edge")
    else:
        passed(f"ck_core {microns(clock - middle):+.2f} um from the middle of the north edge")

# scan flops
pattern, expected = PLAIN_REGISTERS[design]
plain = []
synchronizers = []
scan = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name.startswith("SDFH"):
        scan += 1
    elif name.startswith(("DFF", "SDFL")):
        if name.startswith("DFFASRHQN") and re.fullmatch(pattern, inst.getName()):
            synchronizers.append(inst.getName())
        else:
            plain.append(f"{inst.getName()} ({name})")
if plain:
    fail(f"{len(plain)} registers are not scan flops, first {plain[0]}")
if len(synchronizers) != expected:
    fail(f"{len(synchronizers)} reset synchronizer flops kept plain, the design has {expected}")
if not plain and len(synchronizers) == expected:
    passed(f"{scan} scan flops, plain only the {expected} reset synchronizer flops")

# scan chains
# Each chain is followed from scan_in[k] through SI pins (and any buffers that
# repair put in the way) to its lockup latch and on to its end. Every scan flop
# must sit in exactly one chain, on the chain's own clock.
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_domain(inst, cache={}):
    net = inst.findITerm("CLK").getNet()
    key = net.getName()
    if key not in cache:
        while True:
            driver = driver_of(net)
            if driver is None:
                cache[key] = net.getName()
                break
            cell = driver.getInst()
            master = cell.getMaster().getName()
            if master.startswith("ICG"):
                net = cell.findITerm("CLK").getNet()
            elif master.startswith(("BUF", "HB")):
                net = cell.findITerm("A").getNet()
            else:
                ports = {bterm.getName() for iterm in cell.getITerms()
                         if iterm.isInputSignal() and iterm.getNet() is not None
                         for bterm in iterm.getNet().getBTerms()} - {"scan_clk", "test_mode"}
                cache[key] = ports.pop() if len(ports) == 1 else f"unknown behind {cell.getName()}"
                break
    return cache[key]


def scan_next(net):
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            cell = iterm.getInst()
            master = cell.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", cell))
            elif master.startswith("DLL") and pin == "D":
                found.append(("latch", cell))
            elif cell.getMaster().isBlock() and pin.startswith("scan_in"):
                found.append(("partition", iterm))
            elif master.startswith(("BUF", "HB")):
                pending.append(cell.findITerm("Y").getNet())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm))
    return found


chained = {}
chain_count = 8
for chain in range(chain_count):
    head = block.findBTerm(f"scan_in[{chain}]")
    if head is None or head.getNet() is None:
        fail(f"chain {chain} has no scan_in port")
        continue
    net = head.getNet()
    length = 0
    domains = set()
    end = None
    target = None
    while target is None:
        steps = scan_next(net)
        if len(steps) != 1:
            fail(f"chain {chain} branches or stops at net {net.getName()} ({len(steps)} scan loads)")
            break
        kind, item = steps[0]
        if kind == "flop":
            if item.getName() in chained:
                fail(f"chain {chain} loops at {item.getName()}")
                break
            chained[item.getName()] = chain
            domains.add(clock_domain(item))
            length += 1
            net = item.findITerm("QN").getNet()
        elif kind == "latch":
            if end is not None:
                fail(f"chain {chain} has a second lockup latch {item.getName()}")
                break
            domains.add(clock_domain(item))
            end = item
            net = item.findITerm("Q").getNet()
        elif kind == "port":
            target = item.getName()
        else:
            target = f"{item.getInst().getName()}/{item.getMTerm().getName()}"
    if target is None:
        continue
    expected_end = f"scan_out[{chain}]" if partition else f"u_ch0/scan_in[{chain}]"
    if partition or chain < 4:
        if end is None or target != expected_end:
            fail(f"chain {chain} ends at {target}, without a lockup latch before {expected_end}")
            continue
    elif length or target != expected_end:
        fail(f"chain {chain} should run straight to {expected_end}, holds {length} flops to {target}")
        continue
    expected_domain = "ck_core" if chain < 4 else f"rck_pc{(chain - 4) // 2}_dw{chain % 2}"
    if length and domains != {expected_domain}:
        fail(f"chain {chain} mixes clocks {sorted(domains)}, expected {expected_domain}")
        continue
    passed(f"chain {chain}: {length} flops on {expected_domain if length else 'no clock'} to {target}")
missing = [inst.getName() for inst in block.getInsts()
           if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in chained]
if missing:
    fail(f"{len(missing)} scan flops are in no chain, first {missing[0]}")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
print("check_floorplan: pass")
