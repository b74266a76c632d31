import math
import os
import re
import sys

import odb

build = sys.argv[1] if len(sys.argv) > 1 else "build/boundary_handler"
results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")


def load(stage):
    path = os.path.join(build, stage + ".odb")
    if not os.path.isfile(path):
        report(stage, False, f"{path} is missing")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def check(name, function, *args):
    try:
        function(*args)
    except Exception as error:
        report(name, False, f"could not be checked ({error})")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


def sram_instances(block):
    return {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}


# utilization and outline at the floorplan
def check_outline(block):
    cells = srams = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = microns(block, master.getWidth()) * microns(block, master.getHeight())
        if master.isBlock():
            srams += size
        elif not master.getName().startswith("TAPCELL"):
            cells += size
    core = area(block, block.getCoreArea())
    utilization = 100 * (cells + srams) / core
    report("utilization", abs(utilization - 48) <= 1.0,
           f"{utilization:.1f}% of the core (cells {cells:.0f} um2, SRAM {srams:.0f} um2), target 48 +/- 1")
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    report("outline", abs(ratio - 1.5) <= 0.015,
           f"die {microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, ratio {ratio:.3f}, target 1.5 +/- 1%")


# sram places, orientation and row halos
def check_srams(block):
    core = block.getCoreArea()
    centre = (core.xMin() + core.xMax()) / 2
    found = sram_instances(block)
    names = {}
    for pattern in ("u_ref0", "u_ref1", "u_map0", "u_map1"):
        matches = [name for name in found if re.match(pattern + r"\b", name)]
        report(f"sram {pattern} present", len(matches) == 1, f"{matches}")
        if len(matches) == 1:
            names[pattern[2:]] = found[matches[0]]
    report("sram count", len(found) == 4, f"{len(found)} macros")
    for pair in ("ref", "map"):
        west, east = names.get(pair + "0"), names.get(pair + "1")
        if west is None or east is None:
            report(f"{pair} pair", False, "incomplete")
            continue
        for inst, orient in ((west, "MY"), (east, "R0")):
            box = inst.getBBox()
            report(f"{inst.getName()} orientation", inst.getOrient() == orient,
                   f"{inst.getOrient()}, expected {orient}")
            offset = microns(block, box.yMin() - core.yMin())
            report(f"{inst.getName()} flush south", 0 <= offset <= 0.1,
                   f"{offset:.3f} um above the core edge")
            report(f"{inst.getName()} fixed", inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                   inst.getPlacementStatus())
        channel = microns(block, east.getBBox().xMin() - west.getBBox().xMax())
        report(f"{pair} channel", 19 <= channel <= 21, f"{channel:.2f} um between the pair, target 20 +/- 1")
        if pair == "ref":
            side = east.getBBox().xMax() < centre
        else:
            side = west.getBBox().xMin() > centre
        report(f"{pair} pair side", side, "west of centre" if pair == "ref" else "east of centre")
    halo = 2 * block.getDbUnitsPerMicron() - 10
    for inst in found.values():
        box = inst.getBBox()
        close = [row.getName() for row in block.getRows()
                 if row.getBBox().xMin() < box.xMax() + halo and row.getBBox().xMax() > box.xMin() - halo
                 and row.getBBox().yMin() < box.yMax() + halo and row.getBBox().yMax() > box.yMin() - halo]
        report(f"{inst.getName()} halo", not close, f"{len(close)} rows within 2 um")


# pins by side and layer, buses in lane order
def check_pins(block):
    die = block.getDieArea()
    rules = [(r"^(pix_|ref_)", "west", {"M4", "M6"}), (r"^out_", "east", {"M4", "M6"}),
             (r"^(clk|cfg_clk|rst_n|cfg_rst_n|cfg_|scan_)", "north", {"M5"})]
    wrong = []
    positions = {}
    supply = []
    for port in block.getBTerms():
        name = port.getName()
        if port.getSigType() in ("POWER", "GROUND"):
            layers = {box.getTechLayer().getName() for pin in port.getBPins() for box in pin.getBoxes()}
            if layers != {"M9"}:
                supply.append(f"{name} on {sorted(layers)}")
            continue
        rule = next((rule for rule in rules if re.match(rule[0], name)), None)
        pins = port.getBPins()
        if rule is None or not pins:
            wrong.append(f"{name} unplaced or without a side")
            continue
        boxes = pins[0].getBoxes()
        box = boxes[0]
        layer = box.getTechLayer().getName()
        edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                "north": box.yMax() == die.yMax()}[rule[1]]
        if not edge or layer not in rule[2]:
            wrong.append(f"{name} on {layer}")
        bus = re.match(r"^(\w+)\[(\d+)\]$", name)
        if bus:
            along = box.yMin() if rule[1] in ("west", "east") else box.xMin()
            positions.setdefault(bus.group(1), []).append((int(bus.group(2)), along))
    report("pin sides and layers", not wrong, f"{len(block.getBTerms())} pins, misplaced {wrong[:5]}")
    report("supply pins", not supply, "on M9" if not supply else f"{supply}")
    for bus, bits in sorted(positions.items()):
        ordered = [along for _, along in sorted(bits)]
        report(f"{bus} order", ordered == sorted(ordered), f"{len(bits)} bits by index")


# routing layers and the M7 reservation
def check_routing(block):
    tech = block.getDataBase().getTech()
    top = tech.findRoutingLayer(block.getMaxRoutingLayer())
    bottom = tech.findRoutingLayer(block.getMinRoutingLayer())
    top_name = top.getName() if top else "unset"
    bottom_name = bottom.getName() if bottom else "unset"
    report("signal layers", top_name == "M7" and bottom_name in ("M1", "M2"), f"{bottom_name} to {top_name}")
    m7 = tech.findLayer("M7")
    bands = [obstruction.getBBox() for obstruction in block.getObstructions()
             if obstruction.getBBox().getTechLayer() == m7]
    grid = block.findTrackGrid(m7)
    die = block.getDieArea()
    tracks = grid.getGridX() if grid else []
    covered = sum(1 for x in tracks if any(band.xMin() <= x <= band.xMax() for band in bands))
    share = covered / len(tracks) if tracks else 0
    full = all(band.yMin() <= die.yMin() and band.yMax() >= die.yMax() for band in bands)
    report("M7 obstructions", bool(bands) and abs(share - 1 / 3) <= 0.02 and full,
           f"{len(bands)} bands over {covered} of {len(tracks)} tracks ({100 * share:.1f}%), full height {full}")
    clashes = 0
    for net in block.getNets():
        if not net.getSigType() in ("POWER", "GROUND"):
            continue
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.getTechLayer() == m7 and any(box.xMin() < band.xMax() and box.xMax() > band.xMin()
                                                     for band in bands):
                    clashes += 1
    report("M7 straps clear of the bands", clashes == 0, f"{clashes} straps in a reserved band")


def clock_port(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            break
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            break
        cell = drivers[0].getInst()
        master = cell.getMaster().getName()
        if master.startswith("ICG"):
            net = cell.findITerm("CLK").getNet()
        elif re.match(r"^(BUF|INV|CKINV|HB)", master):
            net = cell.findITerm("A").getNet()
        else:
            break
    return None


# scan chains from scan_in to scan_out
def check_chains(block):
    registers = [inst for inst in block.getInsts()
                 if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                 and not inst.getMaster().getName().startswith("ICG")]
    plain = [inst.getName() for inst in registers if not inst.getMaster().getName().startswith("SDF")]
    report("scan cells", not plain, f"{len(registers)} registers, {len(plain)} without scan {plain[:3]}")
    seen = set()
    for chain in range(9):
        clock = "clk" if chain < 8 else "cfg_clk"
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        links = []
        problem = None
        for _ in range(len(registers) + 8):
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
            scan = [iterm for iterm in loads if iterm.getMTerm().getName() == "SI"]
            buffers = [iterm for iterm in loads if iterm.getInst().getMaster().getName().startswith("BUF")]
            if len(scan) == 1:
                inst = scan[0].getInst()
                if inst.getName() in seen:
                    problem = f"{inst.getName()} visited twice"
                    break
                seen.add(inst.getName())
                links.append(inst)
                net = inst.findITerm("QN").getNet()
            elif not scan and buffers:
                # the chain goes on through a buffer towards the next cell or the port, and the
                # last register's output may also feed a functional buffer
                ahead = []
                for buffer in buffers:
                    out = [iterm for iterm in buffer.getInst().getITerms() if iterm.isOutputSignal()]
                    following = out[0].getNet()
                    onward = [iterm for iterm in following.getITerms()
                              if iterm.isInputSignal() and iterm.getMTerm().getName() == "SI"]
                    if following.getBTerms() or onward or not links:
                        ahead.append(following)
                if len(ahead) != 1:
                    problem = f"chain breaks at net {net.getName()}"
                    break
                net = ahead[0]
                if net.getBTerms():
                    break
            else:
                problem = f"chain breaks at net {net.getName() if net else None}"
                break
        end = net.getBTerms()[0].getName() if net and net.getBTerms() else None
        if problem is None and end != f"scan_out[{chain}]":
            problem = f"ends at {end}"
        clocks = {clock_port(inst) for inst in links}
        if problem is None and clocks != {clock}:
            problem = f"clocks {sorted(str(c) for c in clocks)}"
        if problem is None and links:
            last = links[-1]
            functional = [iterm for iterm in last.findITerm("QN").getNet().getITerms()
                          if iterm.isInputSignal() and iterm.getMTerm().getName() != "SI"
                          and not iterm.getInst().getMaster().getName().startswith("BUF")]
            if len(functional) == 1 and functional[0].getMTerm().getName() == "D":
                problem = f"ends on {last.getName()}, which feeds only {functional[0].getInst().getName()}"
        report(f"chain {chain}", problem is None and bool(links),
               f"{len(links)} registers on {clock}" + (f", {problem}" if problem else ""))
    report("chain coverage", len(seen) == len(registers), f"{len(seen)} of {len(registers)} registers stitched")


floorplan = load("2_1_floorplan")
if floorplan:
    check("outline", check_outline, floorplan.getChip().getBlock())
placed = load("3_3_detail_place")
if placed:
    block = placed.getChip().getBlock()
    check("srams", check_srams, block)
    check("pins", check_pins, block)
    check("routing", check_routing, block)
    check("chains", check_chains, block)

print(f"{'PASS' if results and all(results) else 'FAIL'} floorplan check: {results.count(False)} of {len(results)} items failed")
sys.exit(0 if results and all(results) else 1)
