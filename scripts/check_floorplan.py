"""Hold a placed ptw_slice database to the flow's floorplan and scan settings.

Run as: openroad -no_splash -exit -python scripts/check_floorplan.py DB [SETTINGS]
"""

import re
import sys

import odb

SETTINGS = "flow/ptw_slice/settings.tcl"
NORTH = ("quad_*", "xlat_*")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                word = match.group(2)
                try:
                    values[match.group(1)] = float(word)
                except ValueError:
                    values[match.group(1)] = word
    return values


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("*", ".*"), name) for pattern in patterns)


class Check:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.faults.append(message)
        return condition


def clock_port(net, memo):
    name = net.getName()
    if name in memo:
        return memo[name]
    bterms = net.getBTerms()
    if bterms:
        memo[name] = bterms[0].getName()
        return memo[name]
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        source = inst.findITerm(pin)
        if source is None or source.getNet() is None:
            break
        memo[name] = clock_port(source.getNet(), memo)
        return memo[name]
    memo[name] = None
    return None


def buffer_tree(net):
    """The net and every net behind the buffers that repair put on it."""
    nets = [net]
    for current in nets:
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            if not re.match(r"(BUF|HB)", iterm.getInst().getMaster().getName()):
                continue
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None and len(nets) < 100:
                    nets.append(output.getNet())
    return nets


def main():
    if len(sys.argv) < 2:
        print("usage: check_floorplan.py DB [SETTINGS]")
        return 2
    settings = read_settings(sys.argv[2] if len(sys.argv) > 2 else SETTINGS)
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    check = Check()

    def um(value):
        return value / dbu

    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # outline
    core_area = um(core.dx()) * um(core.dy())
    width, height = um(die.dx()), um(die.dy())
    check.expect(abs(um(core.dx()) - settings["core_width"]) < 0.001
                 and abs(um(core.dy()) - settings["core_height"]) < 0.001,
                 f"core {um(core.dx()):.3f} x {um(core.dy()):.3f} um differs from the settings")
    check.expect(1.5 <= width / height <= 1.7, f"aspect ratio {width / height:.2f} is not near 1.6")

    # utilization
    cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in insts)
    utilization = 100 * cell_area / core_area
    target = settings["target_utilization"]
    tolerance = settings["utilization_tolerance"]
    print(f"utilization {utilization:.1f}% (target {target:.0f}% +/- {tolerance:.0f})")
    check.expect(abs(utilization - target) <= tolerance,
                 f"utilization {utilization:.1f}% is outside {target:.0f}% +/- {tolerance:.0f}")

    # macros: count, grid, track, orientation, band
    check.expect(len(macros) == 8, f"{len(macros)} macros, expected 8")
    grid = db.getTech().getManufacturingGrid()
    track = round(0.048 * dbu)
    banks = {}
    for macro in macros:
        name = macro.getName()
        box = macro.getBBox()
        found = re.search(r"(\d+)\D+(\d+)", name)
        if not check.expect(found is not None, f"{name}: no bank and way in its name"):
            continue
        bank, way = int(found.group(1)), int(found.group(2))
        banks[(bank, way)] = macro
        check.expect(macro.getMaster().getName() == "fakeram7_128x64", f"{name} is not a fakeram7_128x64")
        check.expect(str(macro.getPlacementStatus()) in ("FIRM", "LOCKED", "COVER"), f"{name} is not fixed")
        check.expect(all(value % grid == 0 for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())),
                     f"{name} is off the manufacturing grid")
        check.expect(box.yMin() % track == 0, f"{name}: its M4 pins are off track")
        wanted = "MY" if bank in (0, 2) else "R0"
        check.expect(macro.getOrient() == wanted, f"{name} is {macro.getOrient()}, expected {wanted}")
    check.expect(sorted(banks) == [(bank, way) for bank in range(4) for way in range(2)],
                 f"banks and ways found: {sorted(banks)}")
    if len(banks) == 8:
        band_low = min(macro.getBBox().yMin() for macro in banks.values())
        band_high = max(macro.getBBox().yMax() for macro in banks.values())
        middle = (core.yMin() + core.yMax()) / 2
        # rows (0.27 um) and M4 tracks (0.048 um) meet every 2.16 um
        check.expect(abs((band_low + band_high) / 2 - middle) <= 1.08 * dbu,
                     f"the SRAM band's centre is {um((band_low + band_high) / 2 - middle):.2f} um off the core's")
        check.expect(abs(um(band_high - band_low) - 2 * settings["macro_height"] - settings["way_gap"]) < 0.001,
                     f"the SRAM band is {um(band_high - band_low):.2f} um tall")
        for bank in range(4):
            lower, upper = banks[(bank, 0)].getBBox(), banks[(bank, 1)].getBBox()
            check.expect(lower.xMin() == upper.xMin()
                         and abs(um(upper.yMin() - lower.yMax()) - settings["way_gap"]) < 0.001,
                         f"bank {bank}: way 1 is not stacked on way 0 with a gap of {settings['way_gap']} um")
        xs = [banks[(bank, 0)].getBBox().xMin() for bank in range(4)]
        check.expect(xs == sorted(xs), "banks are not in order from west to east")
        for left, right in ((0, 1), (2, 3)):
            gap = um(banks[(right, 0)].getBBox().xMin() - banks[(left, 0)].getBBox().xMax())
            check.expect(abs(gap - settings["channel_width"]) < 0.06,
                         f"channel between banks {left} and {right} is {gap:.2f} um")

    # keep-outs
    halo_x = round(settings["macro_halo_x"] * dbu)
    halo_y = round(settings["macro_halo_y"] * dbu)
    zones = []
    for macro in macros:
        box = macro.getBBox()
        zones.append((box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    intruders = 0
    for inst in insts:
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} cells inside a macro keep-out")
    for row in block.getRows():
        box = row.getBBox()
        for x0, y0, x1, y1 in zones:
            if box.xMin() < x1 and x0 < box.xMax() and box.yMin() < y1 and y0 < box.yMax():
                check.expect(False, f"row {row.getName()} runs into a macro keep-out")
                break

    # pin sides and layers
    max_layer = LAYERS.index(settings["max_routing_layer"])
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not check.expect(pins, f"port {name} has no pin"):
            continue
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                check.expect(LAYERS.index(layer) <= max_layer, f"{name} has a pin on {layer}")
                if bterm.getSigType() in ("POWER", "GROUND"):
                    check.expect(layer == settings["max_routing_layer"], f"supply pin {name} on {layer}")
                    continue
                if matches(name, NORTH):
                    check.expect(box.yMax() == die.yMax(), f"{name} is not on the north edge")
                else:
                    check.expect(box.yMin() == die.yMin(), f"{name} is not on the south edge")
                if name == "clk":
                    offset = um((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
                    check.expect(abs(offset) <= 2.0, f"clk is {offset:.1f} um from the middle of the south edge")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                check.expect(layer in LAYERS and LAYERS.index(layer) <= max_layer,
                             f"supply wire of {net.getName()} on {layer}")
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                step = decoder.next()
                if step == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in LAYERS:
                    if LAYERS.index(layer.getName()) > max_layer:
                        check.expect(False, f"net {net.getName()} is routed on {layer.getName()}")
                        break

    # scan chains
    memo = {}
    flops = {inst.getName(): inst for inst in insts if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in insts if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    check.expect(not plain, f"{len(plain)} flops without scan, such as {plain[:3]}")
    chains = int(settings["scan_chains_clk"] + settings["scan_chains_ring"])
    limit = int(settings["scan_chain_limit"])
    seen = set()
    for index in range(chains):
        domain = "clk" if index < settings["scan_chains_clk"] else "ring_clk"
        port = block.findBTerm(f"scan_in[{index}]")
        net = port.getNet() if port else None
        length = 0
        ends = False
        clocks = set()
        while net is not None and length <= len(flops):
            tree = buffer_tree(net)
            loads = [iterm for each in tree for iterm in each.getITerms() if iterm.getMTerm().getName() == "SI"]
            if any(bterm.getName() == f"scan_out[{index}]" for each in tree for bterm in each.getBTerms()):
                ends = True
            if not loads:
                break
            if not check.expect(len(loads) == 1, f"chain {index}: a scan net feeds {len(loads)} SI pins"):
                break
            inst = loads[0].getInst()
            if inst.getName() in seen:
                check.expect(False, f"chain {index} loops at {inst.getName()}")
                break
            seen.add(inst.getName())
            length += 1
            clocks.add(clock_port(inst.findITerm("CLK").getNet(), memo))
            net = inst.findITerm("QN").getNet()
        print(f"chain {index}: {length} flops, {domain}")
        check.expect(0 < length <= limit, f"chain {index} holds {length} flops, limit {limit}")
        check.expect(ends, f"chain {index} does not end on scan_out[{index}]")
        check.expect(clocks == {domain}, f"chain {index} ({domain}) holds flops clocked by {sorted(map(str, clocks))}")
    check.expect(len(seen) == len(flops), f"{len(flops) - len(seen)} scan flops are on no chain")

    print(f"{check.passed} checks passed, {len(check.faults)} failed")
    for fault in check.faults:
        print(f"FAIL {fault}")
    return 1 if check.faults else 0


sys.exit(main())
