import argparse
import fnmatch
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
             and not inst.getName().startswith("u_core.u_tap.")]
    check(not plain, f"every flop outside the tap is a scan flop ({len(plain)} plain)")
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
    # inserts and the growth covers.
    synthesized_area = cell_area
    if not args.final:
        for inst in insts:
            master = inst.getMaster()
            name = master.getName()
            plain = db.findMaster(name.replace("sg13g2_sdf", "sg13g2_df")) if name.startswith("sg13g2_sdf") else None
            if name.startswith("sg13g2_buf_"):
                synthesized_area -= master.getWidth() * master.getHeight() / dbu / dbu
            elif plain is not None:
                synthesized_area -= (master.getWidth() - plain.getWidth()) * master.getHeight() / dbu / dbu
            elif inst.getName().startswith("scan_lockup_"):
                synthesized_area -= master.getWidth() * master.getHeight() / dbu / dbu
    expected = 100.0 * (synthesized_area * growth + macro_area) / core_area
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
