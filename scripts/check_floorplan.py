import argparse
import fnmatch
import math
import re
import sys

import odb

# pad sides from the pinout, and the expected orientation of each macro from the floorplan
PORT_SIDES = {
    "west": ["adc_clk", "adc_sync", "adc_data*"],
    "east": ["out_clk", "out_data*", "out_valid", "out_start"],
    "north": ["clk", "rst_n", "spi_sclk", "spi_csn", "spi_mosi", "spi_miso"],
    "south": ["tck", "tms", "tdi", "tdo", "trst_n", "scan_en"],
}
SUPPLY_PADS_PER_EDGE = {
    "sg13g2_IOPadVdd": 3,
    "sg13g2_IOPadVss": 3,
    "sg13g2_IOPadIOVdd": 4,
    "sg13g2_IOPadIOVss": 4,
}
MACRO_ORIENTATIONS = {
    "u_samp_a0": "MX",
    "u_samp_a1": "MX",
    "u_samp_b0": "R0",
    "u_samp_b1": "R0",
    "u_work0": "R0",
    "u_work1": "R0",
    "u_spec0": "MX",
    "u_spec1": "MX",
    "u_chest0": "R0",
    "u_chest1": "R0",
    "u_llr": "R0",
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SCAN_CHAINS = 6
SCAN_OUTS = ["out_data[0]", "out_data[1]", "out_data[2]", "out_data[3]", "out_valid", "out_start"]
SCAN_BALANCE = 0.02
CLOCK_ROOTS = {"u_pad_clk": "core", "u_pad_adc_clk": "adc", "u_pad_tck": "tck", "u_core.u_div4_mux.u_mux": "out"}
UTILIZATION_TOLERANCE = 1.5
MAX_ASPECT_RATIO = 1.3

# Spare groups: the plan's count, and its reach from any logic cell to the nearest group. A grid step of
# 200 um leaves 141 um at the centre of a grid cell, and the steps that divide the core run a few um over.
SPARE_PREFIX = "spare_"
SPARE_GROUPS = 100
SPARE_REACH = 150.0
SPARE_CELLS = {
    "nand2": (2, r"sg13g2_nand2_[12]"),
    "nor2": (2, r"sg13g2_nor2_[12]"),
    "inv": (2, r"sg13g2_inv_[12]"),
    "a21oi": (1, r"sg13g2_a21oi_[12]"),
    "xor2": (1, r"sg13g2_xor2_[12]"),
    "mux2": (1, r"sg13g2_mux2_[12]"),
    "buf": (1, r"sg13g2_buf_[12]"),
    "flop": (1, r"sg13g2_dfrbp_[12]"),
    "tiehi": (1, r"sg13g2_tiehi"),
    "tielo": (1, r"sg13g2_tielo"),
}
VERSION_TIES = "u_core.u_tap.u_version."
VERSION_TIE_MASTER = "sg13g2_tielo"
VERSION_TIE_DISTANCE = 20.0

failures = []


def check(passed, message):
    print(("PASS " if passed else "FAIL ") + message)
    if not passed:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def bloat(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def wrapper_of(inst):
    parts = inst.getName().split(".")
    return parts[1] if len(parts) > 2 and parts[0] == "u_core" else inst.getName()


def edge_of(box, die):
    distances = {
        "west": box[0] - die[0],
        "east": die[2] - box[2],
        "south": box[1] - die[1],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get)


def driver_of(net):
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(40):
        driver = driver_of(net)
        if driver is None:
            return None
        inst = driver.getInst()
        if inst.getName() in CLOCK_ROOTS:
            return CLOCK_ROOTS[inst.getName()]
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_slgcp"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def trace_chain(block, index):
    """The chain into scan output buffer INDEX, from its scan input: flops and lockup latches in order."""
    cells = []
    buffer = block.findInst(f"u_core.u_scan_out{index}")
    if buffer is None:
        return None, cells
    net = buffer.findITerm("A").getNet()
    for _ in range(100000):
        driver = driver_of(net)
        if driver is None:
            return None, cells
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if inst.getName().startswith("u_pad_"):
            cells.reverse()
            return inst.getName(), cells
        if master.startswith("sg13g2_sdf"):
            cells.append(inst)
            net = inst.findITerm("SCD").getNet()
        elif master.startswith("sg13g2_dllrq"):
            cells.append(inst)
            net = inst.findITerm("D").getNet()
        elif re.match(r"sg13g2_(buf|dlygate)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None, cells
    return None, cells


def check_scan(block, insts):
    plain = [inst.getName() for inst in insts if re.match(r"sg13g2_dfrbpq?_", inst.getMaster().getName())
             and not inst.getName().startswith(("u_core.u_tap.", SPARE_PREFIX))]
    check(not plain, f"every flop outside the tap and the spare groups is a scan flop ({len(plain)} plain)")
    scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("sg13g2_sdf")}
    lengths = []
    seen = set()
    for index in range(SCAN_CHAINS):
        source, cells = trace_chain(block, index)
        flops = [cell for cell in cells if cell.getMaster().getName().startswith("sg13g2_sdf")]
        lengths.append(len(flops))
        seen.update(flop.getName() for flop in flops)
        check(source == f"u_pad_adc_data{index}",
              f"chain{index} runs from {source} to {SCAN_OUTS[index]}, {len(flops)} flops")
        missing = 0
        previous = None
        for cell in cells:
            if cell.getMaster().getName().startswith("sg13g2_dllrq"):
                previous = None
                continue
            domain = clock_root(cell.findITerm("CLK"))
            if previous is not None and domain != previous:
                missing += 1
            previous = domain
        check(not missing, f"chain{index} has a lockup latch at every change of clock tree ({missing} missing)")
        if flops:
            check("stage1_q" not in flops[-1].getName(), f"chain{index} ends on {flops[-1].getName()}")
    check(seen == scan_flops, f"every scan flop is in one chain ({len(scan_flops - seen)} left out)")
    if lengths and min(lengths):
        spread = (max(lengths) - min(lengths)) / min(lengths)
        check(spread <= SCAN_BALANCE, f"chain lengths {min(lengths)} to {max(lengths)}, within {spread:.2%}")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def check_spares(insts, dbu):
    """Spare groups by name: count, contents, ties, reach from the logic, and the IDCODE version ties."""
    groups = {}
    for inst in insts:
        match = re.fullmatch(SPARE_PREFIX + r"(\d+)_([a-z0-9]+)_(\d+)", inst.getName())
        if match:
            groups.setdefault(SPARE_PREFIX + match.group(1), []).append((match.group(2), inst))
        elif inst.getName().startswith(SPARE_PREFIX):
            groups.setdefault(inst.getName(), []).append((None, inst))
    check(len(groups) >= SPARE_GROUPS, f"{len(groups)} spare groups ({SPARE_GROUPS} at least)")

    incomplete = []
    faults = []
    for group, cells in sorted(groups.items()):
        kinds = {}
        for kind, inst in cells:
            kinds.setdefault(kind, []).append(inst)
        if set(kinds) != set(SPARE_CELLS) or any(
                len(kinds[kind]) != count or not all(re.fullmatch(master, inst.getMaster().getName())
                                                     for inst in kinds[kind])
                for kind, (count, master) in SPARE_CELLS.items()):
            incomplete.append(group)
            continue
        high = kinds["tiehi"][0].findITerm("L_HI").getNet()
        low = kinds["tielo"][0].findITerm("L_LO").getNet()
        for kind, inst in cells:
            if not inst.isDoNotTouch():
                faults.append(f"{inst.getName()} is not dont_touch")
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                net = iterm.getNet()
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                if iterm.isInputSignal():
                    wanted = high if iterm.getMTerm().getName() == "RESET_B" else low
                    if net is None or net.getName() != wanted.getName():
                        faults.append(f"{pin} is on {net.getName() if net else 'no net'}")
                elif kind not in ("tiehi", "tielo") and net is not None and len(list(net.getITerms())) > 1:
                    faults.append(f"{pin} drives {net.getName()}")
    check(not incomplete, f"{len(groups) - len(incomplete)} of {len(groups)} spare groups hold their 13 cells"
          + (f" (incomplete {', '.join(incomplete[:5])})" if incomplete else ""))
    for fault in faults[:10]:
        print(f"     {fault}")
    check(not faults, f"spare inputs on their own group's ties, outputs open, every spare dont_touch ({len(faults)} faults)")

    # reach: from the centre of every logic cell to the centre of the nearest group
    centres = []
    for group, cells in groups.items():
        boxes = [inst.getBBox() for kind, inst in cells]
        centres.append(((min(box.xMin() for box in boxes) + max(box.xMax() for box in boxes)) / 2 / dbu,
                        (min(box.yMin() for box in boxes) + max(box.yMax() for box in boxes)) / 2 / dbu))
    farthest = (0.0, None)
    if centres:
        for inst in insts:
            if inst.getMaster().getType() != "CORE" or inst.getName().startswith(SPARE_PREFIX):
                continue
            x, y = centre(inst.getBBox())
            x, y = x / dbu, y / dbu
            distance = min(math.hypot(x - cx, y - cy) for cx, cy in centres)
            if distance > farthest[0]:
                farthest = (distance, f"{inst.getName()} at ({x:.1f}, {y:.1f})")
    check(bool(centres) and farthest[0] <= SPARE_REACH,
          f"largest distance from a logic cell to a spare group {farthest[0]:.1f} um, {farthest[1]} "
          f"({SPARE_REACH:g} um at most)")

    # version ties: tie-low cells, kept, each beside the tie-high of a spare group
    ties = sorted((inst for inst in insts if inst.getName().startswith(VERSION_TIES)), key=lambda inst: inst.getName())
    highs = [centre(inst.getBBox()) for group, cells in groups.items() for kind, inst in cells if kind == "tiehi"]
    check(len(ties) == 4 and all(tie.getMaster().getName() == VERSION_TIE_MASTER and tie.isDoNotTouch() for tie in ties),
          f"{len(ties)} IDCODE version ties, {VERSION_TIE_MASTER} and dont_touch (4)")
    for tie in ties:
        x, y = centre(tie.getBBox())
        distance = min((math.hypot(x - hx, y - hy) / dbu for hx, hy in highs), default=float("inf"))
        check(distance <= VERSION_TIE_DISTANCE,
              f"{tie.getName()} is {distance:.1f} um from a spare tie-high ({VERSION_TIE_DISTANCE:g} um at most)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--layers", default="flow/layers.tcl")
    parser.add_argument("--final", action="store_true",
                        help="a routed database: its cells have grown already, so utilization is taken as it is")
    args = parser.parse_args()

    # flow settings
    settings = read_settings(args.config)
    target = float(settings["CORE_UTILIZATION_TARGET"])
    growth = 1.0 if args.final else float(settings["CELL_AREA_GROWTH"])
    halo_x, halo_y = (float(value) for value in settings["MACRO_PLACE_HALO"].split())
    keepout = float(settings["MACRO_KEEPOUT"])
    check(target == 53.0, f"utilization target is {target:g}% (53%)")
    aspect_target = float(settings["CORE_ASPECT_RATIO_TARGET"])
    check(1 / MAX_ASPECT_RATIO <= aspect_target <= MAX_ASPECT_RATIO,
          f"aspect ratio target is {aspect_target:g} (up to {MAX_ASPECT_RATIO:g})")
    check(35.0 <= halo_x <= 45.0 and 35.0 <= halo_y <= 45.0, f"macro halo is {halo_x:g} x {halo_y:g} um (about 40 um)")
    for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        check(settings.get(name) in SIGNAL_LAYERS, f"{name} is {settings.get(name)} (Metal1 to Metal5)")
    for kind, low, high in re.findall(r"-(signal|clock)\s+(\w+)-(\w+)", open(args.layers).read()):
        check(low in SIGNAL_LAYERS and high in SIGNAL_LAYERS, f"{kind} routing layers {low}-{high} (Metal1 to Metal5)")

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = rect(block.getDieArea())
    core = rect(block.getCoreArea())
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]

    # core shape
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    aspect = max(width, height) / min(width, height)
    check(aspect <= MAX_ASPECT_RATIO, f"core is {width:.2f} x {height:.2f} um, aspect ratio {aspect:.3f}")
    rows = [rect(row.getBBox()) for row in block.getRows()]
    outside = [row for row in rows if row[0] < core[0] or row[1] < core[1] or row[2] > core[2] or row[3] > core[3]]
    check(not outside, f"all {len(rows)} rows lie in the rectangular core")

    # utilization: standard cells without fill and decap, plus macros, over the core
    cell_area = 0.0
    macro_area = 0.0
    for inst in insts:
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif master.isCore() and not re.match(r"sg13g2_(fill|decap)", master.getName()):
            cell_area += area
    core_area = width * height
    utilization = 100.0 * (cell_area + macro_area) / core_area

    # CELL_AREA_GROWTH allows for scan and repair already, so the growth applies to the cells as
    # synthesized, counted as the floorplan counts them: without buffers, which timing-driven placement
    # inserts and the growth covers. The same holds for the tie cells, since the floorplan step gives
    # every tied pin a tie cell of its own after the core is sized. The spare groups come on top, as
    # they are.
    synthesized_area = cell_area
    spare_area = 0.0
    if not args.final:
        for inst in insts:
            master = inst.getMaster()
            name = master.getName()
            plain = db.findMaster(name.replace("sg13g2_sdf", "sg13g2_df")) if name.startswith("sg13g2_sdf") else None
            if inst.getName().startswith(SPARE_PREFIX):
                synthesized_area -= master.getWidth() * master.getHeight() / dbu / dbu
                spare_area += master.getWidth() * master.getHeight() / dbu / dbu
            elif name.startswith("sg13g2_buf_") or name in ("sg13g2_tiehi", "sg13g2_tielo"):
                synthesized_area -= master.getWidth() * master.getHeight() / dbu / dbu
            elif plain is not None:
                synthesized_area -= (master.getWidth() - plain.getWidth()) * master.getHeight() / dbu / dbu
            elif inst.getName().startswith("scan_lockup_"):
                synthesized_area -= master.getWidth() * master.getHeight() / dbu / dbu
    expected = 100.0 * (synthesized_area * growth + spare_area + macro_area) / core_area
    print(f"     cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2, "
          f"utilization {utilization:.1f}%")
    check(abs(expected - target) <= UTILIZATION_TOLERANCE,
          f"utilization with cells grown by {growth:g} is {expected:.1f}% ({target:g} +- {UTILIZATION_TOLERANCE:g})")

    # macros: orientation and pin side, halos, keep-outs
    halo = round(max(halo_x, halo_y) * dbu)
    boxes = {inst.getName(): rect(inst.getBBox()) for inst in macros}
    check(len(macros) == len(MACRO_ORIENTATIONS), f"{len(macros)} macros ({len(MACRO_ORIENTATIONS)})")
    for inst in macros:
        name = inst.getName()
        box = boxes[name]
        wrapper = wrapper_of(inst)
        orientation = inst.getOrient()
        pin_edge = {"R0": "south", "MX": "north"}.get(orientation, "a side")
        check(orientation == MACRO_ORIENTATIONS.get(wrapper),
              f"{wrapper} is {orientation} ({MACRO_ORIENTATIONS.get(wrapper)}), pins on the {pin_edge} edge")
        depth = round((keepout + 10.0) * dbu)
        if orientation == "R0":
            front = (box[0], box[1] - depth, box[2], box[1])
        else:
            front = (box[0], box[3], box[2], box[3] + depth)
        blocked = [other for other, other_box in boxes.items() if other != name and overlaps(front, other_box)]
        inside = front[1] >= core[1] and front[3] <= core[3]
        check(inside and not blocked, f"{wrapper} pins face rows, not the core edge or another macro")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{wrapper} is fixed")
        check(box[0] - core[0] >= halo and box[1] - core[1] >= halo and core[2] - box[2] >= halo
              and core[3] - box[3] >= halo, f"{wrapper} keeps its halo from the core edge")
        close = [wrapper_of(other) for other in macros
                 if other.getName() != name and overlaps(bloat(box, 2 * halo - 1), boxes[other.getName()])]
        check(not close, f"{wrapper} is two halos from every other macro")
    keepout_boxes = [bloat(box, round(keepout * dbu) - 1) for box in boxes.values()]
    keepout_rings = [bloat(box, round(keepout * dbu)) for box in boxes.values()]
    cut = [row for row in rows if any(overlaps(row, box) for box in keepout_boxes)]
    check(not cut, f"no row within the {keepout:g} um keep-out of a macro")
    blockages = [rect(blockage.getBBox()) for blockage in block.getBlockages()]
    for name, ring in zip(boxes, keepout_rings):
        covered = any(b[0] <= ring[0] and b[1] <= ring[1] and b[2] >= ring[2] and b[3] >= ring[3] for b in blockages)
        check(covered, f"{wrapper_of(block.findInst(name))} has a placement blockage over its keep-out")

    # Global placement still overlaps cells with macros, so cells are held to the keep-outs once legal.
    if args.final:
        crowding = [inst.getName() for inst in insts
                    if inst.getMaster().isCore() and inst.isPlaced()
                    and any(overlaps(rect(inst.getBBox()), box) for box in keepout_boxes)]
        check(not crowding, f"no cell within the keep-out of a macro ({len(crowding)} found)")

    # pad sides
    pads = [inst for inst in insts if inst.getMaster().getType().startswith("PAD")
            and inst.getMaster().getName().startswith("sg13g2_IOPad")]
    for bterm in block.getBTerms():
        if bterm.getNet().getSigType() in ("POWER", "GROUND"):
            continue
        port = bterm.getName()
        side = [edge for edge, patterns in PORT_SIDES.items() if any(fnmatch.fnmatch(port, p) for p in patterns)]
        pad = [iterm.getInst() for iterm in bterm.getNet().getITerms()
               if iterm.getInst().getMaster().getType().startswith("PAD")]
        if not side or not pad:
            check(False, f"port {port} has a pad on a known side")
            continue
        actual = edge_of(rect(pad[0].getBBox()), die)
        check(actual == side[0], f"port {port} is on the {actual} edge ({side[0]})")
    for master, count in SUPPLY_PADS_PER_EDGE.items():
        for edge in ("north", "south"):
            found = [pad for pad in pads if pad.getMaster().getName() == master
                     and edge_of(rect(pad.getBBox()), die) == edge]
            check(len(found) == count, f"{len(found)} {master} pads on the {edge} edge ({count})")
        others = [pad for pad in pads if pad.getMaster().getName() == master
                  and edge_of(rect(pad.getBBox()), die) in ("east", "west")]
        check(not others, f"no {master} pad on the east or west edge")

    # scan chains, traced back from the scan output buffers
    check_scan(block, insts)

    check_spares(insts, dbu)

    # signal layers: the block's routing range, ports, and any routed wire
    low = tech.findRoutingLayer(block.getMinRoutingLayer())
    high = tech.findRoutingLayer(block.getMaxRoutingLayer())
    check(low is not None and high is not None and low.getName() in SIGNAL_LAYERS and high.getName() in SIGNAL_LAYERS,
          f"block routing layers {low.getName() if low else None}-{high.getName() if high else None}")
    port_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                   if bterm.getNet().getSigType() not in ("POWER", "GROUND")
                   for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    check(port_layers <= set(SIGNAL_LAYERS), f"port pins on {', '.join(sorted(port_layers))}")
    wire_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None:
                wire_layers.add(layer.getName())
    if wire_layers:
        check(wire_layers <= set(SIGNAL_LAYERS), f"signal wires on {', '.join(sorted(wire_layers))}")
    else:
        print("     no signal wires yet")

    print(f"{'FLOORPLAN CHECK FAIL' if failures else 'FLOORPLAN CHECK PASS'}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
