# odb comes with OpenROAD's own interpreter: openroad -python -no_splash -exit scripts/check_targets.py

import argparse
import glob
import os
import re
import sys

import odb

ASPECT_RATIO = 4.0
ASPECT_TOLERANCE = 0.02
UTILIZATION_PCT = 48.0
UTILIZATION_TOLERANCE_PCT = 2.0
KEEPOUT_MIN_UM = 1.0
CHANNEL_MIN_UM = 2.0
CHAIN_COUNT = 16
CHAIN_MAX_FLOPS = 1024
TOP_LAYER = "M7"
REMOVED_LAYERS = ("V7", "M8", "V8", "M9")
CENTRE_SHARE = 0.1

# first match wins; True asks for the middle of the edge
PIN_SIDES = [
    ("core_clk", "north", True),
    ("core_rst_n", "north", False),
    ("link_clk", "south", True),
    ("link_rst_n", "south", False),
    ("ring_clk", "west", False),
    ("ring_rst_n", "west", False),
    ("phy_*", "south", False),
    ("fab_*", "north", False),
    ("ring_*", "west", False),
    ("scan_*", "west", False),
    ("test_mode", "west", False),
]

PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL")

misses = []


def report(ok, check, text):
    print(f"{'ok  ' if ok else 'MISS'}  {check}: {text}")
    if not ok:
        misses.append(check)


def guarded(check, function, *args):
    try:
        function(*args)
    except Exception as error:
        report(False, check, f"cannot be judged ({type(error).__name__}: {error})")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def plain_name(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def read_block(path, platform, def_file):
    database = odb.dbDatabase.create()
    if def_file:
        lefs = sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
        technology = [lef for lef in lefs if "_tech_" in lef]
        if len(technology) != 1:
            raise RuntimeError(f"no single technology LEF under {platform}/lef")
        odb.read_lef(database, technology[0])
        for lef in lefs:
            if lef not in technology:
                odb.read_lef(database, lef)
        odb.read_def(database.getTech(), def_file)
    else:
        if not os.path.isfile(path):
            raise FileNotFoundError(path)
        odb.read_db(database, path)
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"no block in {def_file or path}")
    return database, chip.getBlock()


def macros_of(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


# outline

def check_outline(block):
    core = block.getCoreArea()
    width = microns(block, core.dx())
    height = microns(block, core.dy())
    if height <= 0:
        raise RuntimeError("core area is empty")
    ratio = width / height
    report(abs(ratio / ASPECT_RATIO - 1) <= ASPECT_TOLERANCE, "outline",
           f"core {width:.2f} x {height:.2f} um, aspect {ratio:.3f} (4:1 within 2%)")


def check_utilization(floorplan):
    _, block = floorplan
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in PHYSICAL_TYPES or master.getType().startswith("ENDCAP"):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    if core_area <= 0 or macro_area <= 0 or cell_area <= 0:
        raise RuntimeError("floorplan holds no core, cells or macros")
    utilization = 100 * (cell_area + macro_area) / core_area
    report(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "utilization",
           f"{utilization:.1f}% at the floorplan ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, "
           f"{core_area:.0f} um2 core; 48% within 2 points)")


# macros

def check_keepouts(block):
    macros = macros_of(block)
    if not macros:
        raise RuntimeError("no macros")
    rows = [row.getBBox() for row in block.getRows()]
    if not rows:
        raise RuntimeError("no rows")
    worst = None
    for inst in macros:
        box = inst.getBBox()
        gap = None
        for row in rows:
            overlap_x = row.xMin() < box.xMax() and box.xMin() < row.xMax()
            overlap_y = row.yMin() < box.yMax() and box.yMin() < row.yMax()
            if overlap_x and overlap_y:
                distance = -1
            elif overlap_y:
                distance = max(row.xMin() - box.xMax(), box.xMin() - row.xMax())
            elif overlap_x:
                distance = max(row.yMin() - box.yMax(), box.yMin() - row.yMax())
            else:
                continue
            gap = distance if gap is None else min(gap, distance)
        if gap is None:
            continue
        gap_um = microns(block, gap)
        if gap < 0:
            report(False, "keep-outs", f"{plain_name(inst.getName())} stands on rows")
        elif gap_um < KEEPOUT_MIN_UM:
            report(False, "keep-outs", f"{plain_name(inst.getName())} has rows {gap_um:.2f} um away")
        worst = gap_um if worst is None else min(worst, gap_um)
    if worst is None:
        raise RuntimeError("no row lies beside any macro")
    if worst >= KEEPOUT_MIN_UM:
        report(True, "keep-outs", f"{len(macros)} macros, nearest row {worst:.2f} um away "
               f"(at least {KEEPOUT_MIN_UM} um)")


def pin_sides(inst):
    box = inst.getBBox()
    sides = set()
    for term in inst.getITerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pin = term.getBBox()
        if pin.xMin() == box.xMin():
            sides.add("west")
        elif pin.xMax() == box.xMax():
            sides.add("east")
        elif pin.yMin() == box.yMin():
            sides.add("south")
        elif pin.yMax() == box.yMax():
            sides.add("north")
        else:
            sides.add("inside")
    return sides


def check_orientation(block):
    macros = macros_of(block)
    if not macros:
        raise RuntimeError("no macros")
    core = block.getCoreArea()
    narrowest = None
    for inst in macros:
        box = inst.getBBox()
        name = plain_name(inst.getName())
        sides = pin_sides(inst)
        if len(sides) != 1 or "inside" in sides:
            report(False, "macro pins", f"{name} has pins on {sorted(sides)}")
            continue
        side = sides.pop()
        horizontal = side in ("west", "east")
        if side == "west":
            reach = box.xMin() - core.xMin()
        elif side == "east":
            reach = core.xMax() - box.xMax()
        elif side == "south":
            reach = box.yMin() - core.yMin()
        else:
            reach = core.yMax() - box.yMax()
        facing = "the core edge"
        for other in macros:
            if other == inst:
                continue
            area = other.getBBox()
            if horizontal and (area.yMax() <= box.yMin() or area.yMin() >= box.yMax()):
                continue
            if not horizontal and (area.xMax() <= box.xMin() or area.xMin() >= box.xMax()):
                continue
            distance = {
                "west": box.xMin() - area.xMax(),
                "east": area.xMin() - box.xMax(),
                "south": box.yMin() - area.yMax(),
                "north": area.yMin() - box.yMax(),
            }[side]
            if 0 <= distance < reach:
                reach = distance
                facing = plain_name(other.getName())
        reach_um = microns(block, reach)
        if reach_um < CHANNEL_MIN_UM:
            report(False, "macro pins", f"{name} ({inst.getOrient()}) has its {side} pins "
                   f"{reach_um:.2f} um from {facing}")
        narrowest = reach_um if narrowest is None else min(narrowest, reach_um)
    if narrowest is not None and narrowest >= CHANNEL_MIN_UM:
        report(True, "macro pins", f"{len(macros)} macros, narrowest pin channel {narrowest:.2f} um "
               f"(at least {CHANNEL_MIN_UM} um)")


# pins

def side_of(box, die):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


def check_pins(block):
    die = block.getDieArea()
    terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
    if not terms:
        raise RuntimeError("no ports")
    wrong = 0
    for term in terms:
        name = term.getName()
        rule = next((rule for rule in PIN_SIDES if re.fullmatch(rule[0].replace("*", ".*"), name)), None)
        if rule is None:
            report(False, "pins", f"{name} has no edge in the port table")
            wrong += 1
            continue
        _, edge, centre = rule
        pins = term.getBPins()
        if not pins or any(pin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER") for pin in pins):
            report(False, "pins", f"{name} is not placed")
            wrong += 1
            continue
        box = term.getBBox()
        sides = side_of(box, die)
        if sides != [edge]:
            report(False, "pins", f"{name} is on the {' and '.join(sides) or 'inside'} "
                   f"edge, {edge} expected")
            wrong += 1
            continue
        if centre:
            offset = abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
            if offset > CENTRE_SHARE * die.dx():
                report(False, "pins", f"{name} is {microns(block, offset):.1f} um from the middle "
                       f"of the {edge} edge")
                wrong += 1
    if not wrong:
        report(True, "pins", f"{len(terms)} ports on their edges")


# scan chains

def driver_of(net):
    if net is None:
        return None
    driver = net.getFirstOutput()
    if driver is not None:
        return driver
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


sources = {}


def source_through_buffers(net):
    """driver of a net, looking back through buffers"""
    if net is None:
        return None
    key = net.getId()
    if key not in sources:
        driver = driver_of(net)
        if isinstance(driver, odb.dbITerm) and driver.getInst().getMaster().getName().startswith("BUF"):
            sources[key] = source_through_buffers(driver.getInst().findITerm("A").getNet())
        else:
            sources[key] = driver
    return sources[key]


def clock_port(term):
    net = term.getNet()
    for _ in range(64):
        driver = driver_of(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return driver.getName()
        inst = driver.getInst()
        inputs = [item for item in inst.getITerms() if item.isInputSignal() and item.getNet() is not None]
        if inst.getMaster().getName().startswith("ICG"):
            inputs = [inst.findITerm("CLK")]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def read_chain_clocks(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"set\s+scan_chain_clocks\s+\{([^}]*)\}", text)
    if not match:
        raise RuntimeError(f"no scan_chain_clocks list in {path}")
    return match.group(1).split()


def read_chains(path):
    chains = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                index, clock, length = int(words[1]), words[2], int(words[3])
                current = chains.setdefault(index, {"clock": clock, "length": length, "flops": []})
            elif current is None:
                raise RuntimeError(f"{path} starts without a chain line")
            else:
                current["flops"].append(words[0])
    return chains


def check_chains(block, chains_path, clocks_path):
    clocks = read_chain_clocks(clocks_path)
    chains = read_chains(chains_path)
    if len(clocks) != CHAIN_COUNT or sorted(chains) != list(range(CHAIN_COUNT)):
        report(False, "chains", f"{len(chains)} chains and {len(clocks)} chain clocks, {CHAIN_COUNT} expected")
        return

    flops = {}
    plain_flops = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        if master.getName().startswith("SDFH"):
            flops[plain_name(inst.getName())] = inst
        elif master.isSequential() and not master.getName().startswith("ICG"):
            plain_flops.append(plain_name(inst.getName()))
    if plain_flops:
        report(False, "chains", f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    if not flops:
        raise RuntimeError("no scan flops in the block")

    enable = block.findBTerm("scan_en")
    seen = set()
    problems = []
    for index in range(CHAIN_COUNT):
        chain = chains[index]
        names = chain["flops"]
        if chain["clock"] != clocks[index]:
            problems.append(f"chain {index} is listed on {chain['clock']}, flow/chains.tcl gives {clocks[index]}")
        if len(names) != chain["length"] or not names:
            problems.append(f"chain {index} lists {len(names)} flops against a length of {chain['length']}")
            continue
        if len(names) > CHAIN_MAX_FLOPS:
            problems.append(f"chain {index} holds {len(names)} flops")
        if "stage_first" in names[-1]:
            problems.append(f"chain {index} ends on the synchronizer stage {names[-1]}")
        previous = block.findBTerm(f"scan_in[{index}]")
        if previous is None:
            problems.append(f"port scan_in[{index}] is missing")
            continue
        for name in names:
            inst = flops.get(name)
            if inst is None:
                problems.append(f"chain {index}: {name} is no scan flop of the block")
                break
            if name in seen:
                problems.append(f"{name} is in two chains")
            seen.add(name)
            domain = clock_port(inst.findITerm("CLK"))
            if domain != chain["clock"]:
                problems.append(f"chain {index}: {name} is clocked from {domain}, not {chain['clock']}")
            source = source_through_buffers(inst.findITerm("SI").getNet())
            expected = previous if isinstance(previous, odb.dbBTerm) else previous.findITerm("QN")
            if source is None or source.getName() != expected.getName() or (
                    isinstance(source, odb.dbITerm) and source.getInst() != previous):
                problems.append(f"chain {index}: {name} shifts from something other than the cell before it")
            if source_through_buffers(inst.findITerm("SE").getNet()) != enable:
                problems.append(f"chain {index}: {name} has its SE off scan_en")
            previous = inst
        else:
            # the port is driven by an AND2 of the last cell's QN and test_mode
            tail = block.findBTerm(f"scan_out[{index}]")
            gate = source_through_buffers(tail.getNet()) if tail else None
            inputs = {}
            if isinstance(gate, odb.dbITerm) and gate.getInst().getMaster().getName().startswith("AND2"):
                inputs = {pin: source_through_buffers(gate.getInst().findITerm(pin).getNet()) for pin in ("A", "B")}
            chain_end = [source for source in inputs.values() if isinstance(source, odb.dbITerm)
                         and source.getInst() == previous and source.getMTerm().getName() == "QN"]
            test_side = [source for source in inputs.values() if isinstance(source, odb.dbBTerm)
                         and source.getName() == "test_mode"]
            if len(chain_end) != 1 or len(test_side) != 1:
                problems.append(f"chain {index}: scan_out[{index}] is not driven by the last cell through an AND with test_mode")
    missing = [name for name in flops if name not in seen]
    if missing:
        problems.append(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    for problem in problems[:20]:
        report(False, "chains", problem)
    if len(problems) > 20:
        report(False, "chains", f"{len(problems) - 20} more")
    if not problems and not plain_flops:
        lengths = " ".join(str(chains[index]["length"]) for index in range(CHAIN_COUNT))
        report(True, "chains", f"{len(flops)} flops in {CHAIN_COUNT} chains, each on one clock, "
               f"none over {CHAIN_MAX_FLOPS} or ending on a first stage (lengths {lengths})")


# routing layers

def check_layers(database, platform, makefile):
    setting = None
    with open(makefile) as handle:
        for line in handle:
            match = re.match(r"\s*MAX_ROUTING_LAYER\s*[:?]?=\s*(\S+)", line)
            if match:
                setting = match.group(1)
    report(setting == TOP_LAYER, "layers", f"MAX_ROUTING_LAYER is {setting} in {makefile}, {TOP_LAYER} expected")

    lefs = glob.glob(os.path.join(platform, "lef", "*_tech_*.lef"))
    if len(lefs) != 1:
        raise RuntimeError(f"no single technology LEF under {platform}/lef")
    with open(lefs[0]) as handle:
        text = handle.read()
    declared = re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)", text, re.MULTILINE)
    if not declared:
        raise RuntimeError(f"no layers in {lefs[0]}")
    routing = [name for name, kind in declared if kind == "ROUTING"]
    stray = [name for name, _ in declared if name in REMOVED_LAYERS]
    report(not stray and routing[-1] == TOP_LAYER, "layers",
           f"platform LEF ends at {routing[-1]}, removed layers present: {stray or 'none'}")

    tracks = os.path.join(platform, "openRoad", "make_tracks.tcl")
    with open(tracks) as handle:
        made = re.findall(r"^\s*make_tracks\s+(\S+)", handle.read(), re.MULTILINE)
    stray = [name for name in made if name in REMOVED_LAYERS]
    made = sorted(set(made), key=made.index)
    report(bool(made) and not stray, "layers", f"tracks on {', '.join(made)} in the platform copy")

    technology = [layer.getName() for layer in database.getTech().getLayers()]
    stray = [name for name in technology if name in REMOVED_LAYERS]
    top = [layer.getName() for layer in database.getTech().getLayers() if layer.getType() == "ROUTING"][-1]
    report(not stray and top == TOP_LAYER, "layers", f"placed database ends at {top}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--placed", default="build/sse/4_place.odb")
    parser.add_argument("--def", dest="def_file", help="judge a DEF instead of the placed database")
    parser.add_argument("--floorplan", default="build/sse/2_floorplan.odb")
    parser.add_argument("--chains", default="build/sse/scan_chains.txt")
    parser.add_argument("--chain-clocks", default="flow/chains.tcl")
    parser.add_argument("--platform", default="build/platform")
    parser.add_argument("--makefile", default="Makefile")
    options = parser.parse_args()

    try:
        placed = read_block(options.placed, options.platform, options.def_file)
    except Exception as error:
        report(False, "database", f"cannot be read ({error})")
        placed = None
    try:
        floorplan = read_block(options.floorplan, options.platform, None)
    except Exception as error:
        report(False, "floorplan", f"cannot be read ({error})")
        floorplan = None

    if placed:
        database, block = placed
        guarded("outline", check_outline, block)
        guarded("keep-outs", check_keepouts, block)
        guarded("macro pins", check_orientation, block)
        guarded("pins", check_pins, block)
        guarded("chains", check_chains, block, options.chains, options.chain_clocks)
        guarded("layers", check_layers, database, options.platform, options.makefile)
    if floorplan:
        guarded("utilization", check_utilization, floorplan)

    print(f"targets: {len(misses)} missed")
    sys.exit(1 if misses else 0)


main()
