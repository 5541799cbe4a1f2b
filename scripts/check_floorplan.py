"""Holds a placed csid database and the flow's settings to the floorplan and scan plan.

Run under OpenROAD's Python: openroad -python -exit scripts/check_floorplan.py DESIGN [options]
DESIGN is an .odb, or a .def that is read with the ASAP7 LEFs.
"""

import argparse
import fnmatch
import os
import re
import sys

import odb

ASPECT = 1.6
HALO_UM = 5.0
TAP_REACH_UM = 30.0
TOP_SIGNAL_LAYER = "M7"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SYNC_FIRST = "*_sync.stage1*"
REGION_LIMIT = 0.90


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(path):
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
        return db
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
            "asap7sc7p5t_28_R_1x_220121a.lef", "fakeram_256x64.lef"]
    odb.read_lef(db, os.path.join(platform, lefs[0]))
    for lef in lefs[1:]:
        odb.read_lef(db, os.path.join(platform, lef))
    odb.read_def(db.getTech(), path)
    return db


def box_um(box, dbu):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return max(dx, dy) if min(dx, dy) == 0.0 else (dx * dx + dy * dy) ** 0.5


def check_settings(check, settings):
    check.expect(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
                 f"settings: MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_SIGNAL_LAYER}")
    check.expect(settings.get("TARGET_UTILIZATION") == "0.54",
                 f"settings: TARGET_UTILIZATION is {settings.get('TARGET_UTILIZATION')}, not 0.54")
    check.expect(settings.get("MACRO_HALO") == "5", f"settings: MACRO_HALO is {settings.get('MACRO_HALO')}, not 5")


def check_outline(check, block, dbu):
    points = sorted((p.getX() / dbu, p.getY() / dbu) for p in block.getDieAreaPolygon().getPoints())
    points = sorted(set(points))
    die = box_um(block.getDieArea(), dbu)
    width, height = die[2] - die[0], die[3] - die[1]
    expected = sorted({(0.0, 0.0), (width, 0.0), (width, height / 2), (width / 2, height / 2),
                       (width / 2, height), (0.0, height)})
    close = len(points) == 6 and all(abs(a[0] - b[0]) < 0.01 and abs(a[1] - b[1]) < 0.01
                                     for a, b in zip(points, expected))
    check.expect(close, f"outline: the die is not an L with its northeast quarter removed: {points}")
    check.expect(abs(width / height - ASPECT) < 0.01 * ASPECT,
                 f"outline: aspect {width / height:.3f}, not {ASPECT}")
    print(f"outline: die {width:.3f} x {height:.3f} um, notch {width / 2:.3f} x {height / 2:.3f} um")
    return width, height


def core_l_area(block, dbu, width, height):
    core = box_um(block.getCoreArea(), dbu)
    margin = core[0]
    return (width - 2 * margin) * (height - 2 * margin) - (width / 2) * (height / 2), margin


def inst_area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def is_physical(master_name):
    return master_name.startswith(("TAPCELL", "FILLER", "DECAP"))


def check_utilization(check, block, dbu, width, height, target, label, placed=None):
    area, _ = core_l_area(placed or block, dbu, width, height)
    used = sum(inst_area(inst, dbu) for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    utilization = used / area
    print(f"{label}: utilization {100 * utilization:.1f}% of the L core ({used:.0f} of {area:.0f} um2)")
    if target is not None:
        check.expect(abs(utilization - target) < 0.015,
                     f"{label}: utilization {100 * utilization:.1f}%, not {100 * target:.0f}%")


def macros_of(block, pattern):
    return sorted((inst for inst in block.getInsts()
                   if inst.getMaster().isBlock() and fnmatch.fnmatch(inst.getName(), pattern)),
                  key=lambda inst: inst.getName())


def check_macros(check, block, dbu, width, height, margin):
    arms = {"activation": macros_of(block, "u_abank[0-3]*u_macro"), "weight": macros_of(block, "u_wbank[0-3]*u_macro")}
    for arm, insts in arms.items():
        if not check.expect(len(insts) == 4, f"macros: {len(insts)} {arm} banks, not 4"):
            continue
        boxes = [box_um(inst.getBBox(), dbu) for inst in insts]
        orients = [inst.getOrient() for inst in insts]
        check.expect(orients == ["MY", "R0", "MY", "R0"],
                     f"macros: {arm} banks are {orients}, not MY R0 MY R0 (pin edges facing in pairs)")
        xs = [box[0] for box in boxes]
        check.expect(xs == sorted(xs), f"macros: {arm} banks are not in order from west to east")
        ys = {round(box[1], 3) for box in boxes}
        check.expect(len(ys) == 1, f"macros: {arm} banks do not stand in one row")
        for inst, box in zip(insts, boxes):
            if arm == "activation":
                inside = box[2] <= width / 2 and box[1] >= height / 2 - 0.01
                check.expect(inside, f"macros: {inst.getName()} is not in the northwest quarter")
                check.expect(abs(box[1] - height / 2) < 1.0, f"macros: {inst.getName()} is not on the south of its quarter")
            else:
                inside = box[0] >= width / 2 - margin - 0.01 and box[3] <= height / 2
                check.expect(inside, f"macros: {inst.getName()} is not in the southeast quarter")
                check.expect(height / 2 - margin - box[3] < 1.0, f"macros: {inst.getName()} is not just below the notch")
        for first, second in ((0, 1), (2, 3)):
            channel = boxes[second][0] - boxes[first][2]
            check.expect(channel >= 14.0 + 2 * HALO_UM,
                         f"macros: {arm} pair {first}/{second} channel {channel:.1f} um is too narrow for a tapped row")
        print(f"macros: {arm} arm at x {boxes[0][0]:.2f} to {boxes[3][2]:.2f}, y {boxes[0][1]:.2f}, "
              f"channels {boxes[1][0] - boxes[0][2]:.2f} and {boxes[3][0] - boxes[2][2]:.2f} um")
    return [inst for insts in arms.values() for inst in insts]


def check_keepouts(check, block, dbu, macros):
    macro_boxes = [(inst.getName(), box_um(inst.getBBox(), dbu)) for inst in macros]
    taps = []
    intruders = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = box_um(inst.getBBox(), dbu)
        if master.getName().startswith("TAPCELL"):
            taps.append(box)
            continue
        for name, macro in macro_boxes:
            if gap(box, macro) < HALO_UM - 0.01:
                intruders.append(f"{inst.getName()} near {name}")
                break
    check.expect(not intruders, f"keep-outs: {len(intruders)} cells inside a macro halo, such as {intruders[:3]}")
    for name, macro in macro_boxes:
        nearest = min((gap(tap, macro) for tap in taps), default=float("inf"))
        check.expect(nearest <= TAP_REACH_UM, f"keep-outs: {name} is {nearest:.1f} um from the nearest tap")
    short = [row.getName() for row in block.getRows() if row.getBBox().dx() / dbu < 14.0]
    check.expect(not short, f"keep-outs: {len(short)} rows shorter than 14 um, such as {short[:3]}")


def regions(width, height, margin, macros, dbu):
    boxes = {inst.getName(): box_um(inst.getBBox(), dbu) for inst in macros}
    activation = [box for name, box in boxes.items() if "abank" in name]
    weight = [box for name, box in boxes.items() if "wbank" in name]
    result = {"southwest quarter": (0, 0, width / 2, height / 2)}
    if activation:
        top = max(box[3] for box in activation)
        result["activation arm"] = (0, height / 2, width / 2, top + HALO_UM)
        result["band north of the activation arm"] = (0, top + HALO_UM, width / 2, height)
    if weight:
        bottom = min(box[1] for box in weight)
        result["weight arm"] = (width / 2, bottom - HALO_UM, width, height / 2)
        result["band south of the weight arm"] = (width / 2, 0, width, bottom - HALO_UM)
    return result


def check_density(check, block, dbu, width, height, margin, macros):
    areas = regions(width, height, margin, macros, dbu)
    free = {name: 0.0 for name in areas}
    used = {name: 0.0 for name in areas}
    for row in block.getRows():
        box = box_um(row.getBBox(), dbu)
        for name, region in areas.items():
            overlap_x = min(box[2], region[2]) - max(box[0], region[0])
            overlap_y = min(box[3], region[3]) - max(box[1], region[1])
            if overlap_x > 0 and overlap_y > 0:
                free[name] += overlap_x * overlap_y
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced() or inst.getMaster().getName().startswith(("FILLER", "DECAP")):
            continue
        box = box_um(inst.getBBox(), dbu)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        for name, region in areas.items():
            if region[0] <= centre[0] < region[2] and region[1] <= centre[1] < region[3]:
                used[name] += (box[2] - box[0]) * (box[3] - box[1])
                break
    for name in areas:
        density = used[name] / free[name] if free[name] else 0.0
        print(f"density: {name:34} {used[name]:8.0f} of {free[name]:8.0f} um2 of rows, {100 * density:5.1f}%")
        check.expect(density <= REGION_LIMIT, f"density: {name} at {100 * density:.0f}%")
    report_unit_bands(block, dbu, areas)


# The plan's region for each unit. Flat synthesis keeps the hierarchy only in register names, so a
# unit is measured by the area of its registers. This is a reading for review case R10, not a check:
# the flow holds no unit to its band.
UNIT_BANDS = [
    ("u_config", "band south of the weight arm"),
    ("u_model_loader", "band south of the weight arm"),
    ("u_ring", "band south of the weight arm"),
    ("u_report_in", "band north of the activation arm"),
    ("u_engine.u_softmax", "band north of the activation arm"),
    ("u_formatter", "band north of the activation arm"),
    ("u_engine.u_array", "southwest quarter"),
    ("u_engine.u_router", "southwest quarter"),
    ("u_engine.u_sequencer", "southwest quarter"),
]


def report_unit_bands(block, dbu, areas):
    total = {unit: 0.0 for unit, _ in UNIT_BANDS}
    inside = {unit: 0.0 for unit, _ in UNIT_BANDS}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced() or not master.isSequential():
            continue
        name = inst.getName()
        for unit, band in UNIT_BANDS:
            if name.startswith(unit + "."):
                box = box_um(inst.getBBox(), dbu)
                area = (box[2] - box[0]) * (box[3] - box[1])
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                region = areas.get(band)
                total[unit] += area
                if region and region[0] <= centre[0] < region[2] and region[1] <= centre[1] < region[3]:
                    inside[unit] += area
                break
    for unit, band in UNIT_BANDS:
        if total[unit]:
            print(f"units: {unit:22} {100 * inside[unit] / total[unit]:5.1f}% of {total[unit]:6.0f} um2 of registers in the {band}")
        else:
            print(f"units: {unit:22} no registers found")


def check_pins(check, block, dbu, width, height):
    sides = {"west upper": [], "west lower": [], "notch": [], "south": []}
    wanted = [("rpt_*", "west upper"), ("wld_*", "west lower"), ("eig_*", "notch"), ("ring_*", "south"),
              ("clk", "south"), ("rst_n", "south"), ("scan_*", "south"), ("test_mode", "south")]
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = bterm.getBPins()
        if not check.expect(len(pins) > 0, f"pins: {name} is not placed"):
            continue
        box = box_um(bterm.getBBox(), dbu)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        layer = pins[0].getBoxes()[0].getTechLayer().getName()
        check.expect(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(TOP_SIGNAL_LAYER), f"pins: {name} on {layer}")
        if box[0] <= 0.01 and y >= height / 2:
            side = "west upper"
        elif box[0] <= 0.01:
            side = "west lower"
        elif (abs(x - width / 2) < 0.2 and y >= height / 2) or (abs(y - height / 2) < 0.2 and x >= width / 2):
            side = "notch"
        elif box[1] <= 0.01:
            side = "south"
        else:
            side = "elsewhere"
        expected = next(side for pattern, side in wanted if fnmatch.fnmatchcase(name, pattern))
        check.expect(side == expected, f"pins: {name} is on the {side} edge, not {expected}")
        sides.setdefault(side, []).append(name)
    notch_south = [name for name in sides["notch"] if block.findBTerm(name).getBBox().yMin() / dbu < height / 2 + 0.2]
    check.expect(0 < len(notch_south) < len(sides["notch"]), "pins: the eigenvector port does not use both notch edges")
    print("pins: " + ", ".join(f"{len(names)} on the {side}" for side, names in sides.items()))


def check_routing(check, block):
    layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                layers.add(layer.getName())
    above = sorted(layer for layer in layers if layer in LAYER_ORDER
                   and LAYER_ORDER.index(layer) > LAYER_ORDER.index(TOP_SIGNAL_LAYER))
    check.expect(not above, f"routing: signal wires on {above}")
    if layers:
        print(f"routing: signal wires on {sorted(layers)}")


def driver_clock(block, net, depth=0):
    if net is None or depth > 64:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            source = inst.findITerm("CLK") if master.startswith("ICG") else inst.findITerm("A")
            return driver_clock(block, source.getNet() if source else None, depth + 1)
    return None


def check_chains(check, block, path):
    chains = {}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            index, position, name = line.split()
            chains.setdefault(int(index), []).append(name)
    check.expect(sorted(chains) == list(range(9)), f"chains: found {sorted(chains)}, not 0 to 8")
    listed = [name for names in chains.values() for name in names]
    by_name = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}
    scan = {name for name, inst in by_name.items() if inst.getMaster().getName().startswith("SDFH")}
    check.expect(len(listed) == len(set(listed)), "chains: a flop is on two chains")
    check.expect(set(listed) == scan, f"chains: {len(scan - set(listed))} scan flops are on no chain, "
                                      f"{len(set(listed) - scan)} listed names are not scan flops")
    lengths = []
    for index, names in sorted(chains.items()):
        clock = "ring_clk" if index == 8 else "clk"
        insts = [by_name.get(name) for name in names]
        if not check.expect(all(insts), f"chains: chain {index} names missing instances"):
            continue
        previous = block.findBTerm(f"scan_in[{index}]").getNet()
        broken = 0
        for inst in insts:
            si = inst.findITerm("SI").getNet()
            if si is None or (si.getName() != previous.getName() and not buffered(si, previous)):
                broken += 1
            previous = inst.findITerm("QN").getNet()
        out = block.findBTerm(f"scan_out[{index}]").getNet()
        check.expect(out.getName() == previous.getName() or buffered(out, previous),
                     f"chains: scan_out[{index}] is not driven by the last flop of chain {index}")
        check.expect(broken == 0, f"chains: chain {index} has {broken} breaks")
        check.expect(not fnmatch.fnmatchcase(names[-1], SYNC_FIRST), f"chains: chain {index} ends on a first stage")
        foreign = [inst.getName() for inst in insts if driver_clock(block, inst.findITerm("CLK").getNet()) != clock]
        check.expect(not foreign, f"chains: chain {index} has {len(foreign)} flops not on {clock}, such as {foreign[:2]}")
        lengths.append(len(names))
    if lengths:
        core = lengths[:8]
        print(f"chains: {len(lengths)} chains, clk lengths {min(core)} to {max(core)}, ring_clk length {lengths[-1]}")
        check.expect(max(core) - min(core) <= max(2, max(core) // 50), f"chains: clk chains unbalanced, {core}")


def buffered(net, source, depth=0):
    """True if net is driven from source through buffers alone."""
    if depth > 16 or net is None:
        return False
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if not inst.getMaster().getName().startswith("BUF"):
                return False
            upstream = inst.findITerm("A").getNet()
            return upstream is not None and (upstream.getName() == source.getName() or buffered(upstream, source, depth + 1))
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="placed database (.odb) or DEF")
    parser.add_argument("--synth", help="scan-swapped synthesis database, for the starting utilization")
    parser.add_argument("--chains", help="scan chain list written by the stitching step")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--start-utilization", type=float, default=0.54,
                        help="starting utilization that sized the outline, or 0 for a speed grade that takes "
                             "another grade's outline (the netlist's utilization is then reported, not judged)")
    args = parser.parse_args()

    check = Checker()
    check_settings(check, flow_settings(args.config))
    block = load(args.design).getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    width, height = check_outline(check, block, dbu)
    _, margin = core_l_area(block, dbu, width, height)
    if args.synth:
        start = load(args.synth).getChip().getBlock()
        target = args.start_utilization if args.start_utilization > 0 else None
        check_utilization(check, start, dbu, width, height, target, "synthesis", block)
        if target is None:
            print("synthesis: the outline is another grade's, so the starting utilization is not judged")
    check_utilization(check, block, dbu, width, height, None, "placed")
    macros = check_macros(check, block, dbu, width, height, margin)
    check_keepouts(check, block, dbu, macros)
    check_density(check, block, dbu, width, height, margin, macros)
    check_pins(check, block, dbu, width, height)
    check_routing(check, block)
    if args.chains:
        check_chains(check, block, args.chains)

    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(check.failures)} failures")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
