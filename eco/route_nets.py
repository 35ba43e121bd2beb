import argparse
import hashlib
import os
import shutil
import sys
import time

import odb
import openroad
import utl

parser = argparse.ArgumentParser(prog="route_nets.py")
parser.add_argument("--db", required=True, help="patched database")
parser.add_argument("--nets", required=True, help="changed nets, one name a line")
parser.add_argument("--output", required=True, help="database to write")
parser.add_argument("--work", help="folder for the scratch DEF files and reports")
parser.add_argument("--lef", nargs="+", help="technology LEF first, then the cell, SRAM and IO LEFs")
parser.add_argument("--layers", help="routing layers and global-route adjustments (Tcl)")
parser.add_argument("--base", help="release database that every unlisted net must still match")
parser.add_argument("--removed", help="nets that the edit removed, one name a line, absent from the patched database")
parser.add_argument("--antenna-rounds", type=int, default=3)
parser.add_argument("--neighbour-rounds", type=int, default=2,
                    help="runs again with a held net freed when a DRC violation names it beside a listed net")
parser.add_argument("--neighbour-round", type=int, default=0, help=argparse.SUPPRESS)
parser.add_argument("--routed", help="file for the names of every net routed, the listed ones and the freed ones")
parser.add_argument("--log", help="log file in place of stdout")
arguments = parser.parse_args(sys.argv[1:])

started = time.time()
terminal = os.fdopen(os.dup(2), "w")
if arguments.log:
    sys.stdout.flush()
    sys.stderr.flush()
    mode = os.O_APPEND if arguments.neighbour_round else os.O_TRUNC
    log_file = os.open(arguments.log, os.O_WRONLY | os.O_CREAT | mode, 0o644)
    os.dup2(log_file, 1)
    os.dup2(log_file, 2)
    os.close(log_file)


def say(text):
    utl.report(f"route_nets: {text}")


def fail(text):
    utl.report(f"route_nets: FAIL {text}")
    sys.stdout.flush()
    if arguments.log:
        terminal.write(f"route_nets: FAIL {text}\n")
        terminal.flush()
    os._exit(1)


def step(text):
    say(f"{time.time() - started:7.1f} s  {text}")


# The router's Tcl errors come back as text, not as exceptions, so every command runs under catch.
def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::route_nets_result")
    result = design.evalTclString("set ::route_nets_result")
    if status != "0":
        fail(f"'{command}' stopped: {result}")
    return result


# inputs
work = arguments.work or os.path.join(os.path.dirname(os.path.abspath(arguments.output)), "route_nets")
os.makedirs(work, exist_ok=True)
lefs = arguments.lef
if not lefs:
    lefs = [os.environ.get("TECH_LEF", ""), os.environ.get("SC_LEF", "")] + os.environ.get("ADDITIONAL_LEFS", "").split()
    lefs = [path for path in lefs if path]
layers_script = arguments.layers or os.environ.get("FASTROUTE_TCL") or os.path.join(
    os.path.dirname(os.path.abspath(__file__)), "..", "flow", "layers.tcl")
for path in lefs + [layers_script, arguments.db, arguments.nets] + ([arguments.base] if arguments.base else []):
    if not os.path.isfile(path):
        fail(f"no file {path}")
if not lefs:
    fail("no LEF files given and none in TECH_LEF, SC_LEF or ADDITIONAL_LEFS")

with open(arguments.nets) as stream:
    listed = [line.strip() for line in stream if line.strip() and not line.startswith("#")]
if not listed:
    fail(f"no net names in {arguments.nets}")
if len(set(listed)) != len(listed):
    fail("a net is listed twice")

patched_db = odb.dbDatabase.create()
odb.read_db(patched_db, arguments.db)
patched = patched_db.getChip().getBlock()
step(f"read {arguments.db}, {len(listed)} nets listed")
for name in listed:
    net = patched.findNet(name)
    if net is None:
        fail(f"listed net {name} is not in {arguments.db}")
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        fail(f"listed net {name} is a special or supply net")
    if net.getSWires():
        fail(f"listed net {name} has special wiring")

patched_def = os.path.join(work, "patched.def")
odb.write_def(patched, patched_def)
step(f"wrote {patched_def}")


def read_sections(path):
    sections = {"HEADER": []}
    nets = {}
    section = "HEADER"
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section == "HEADER" and words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "BLOCKAGES",
                                                     "SPECIALNETS", "NETS", "REGIONS", "GROUPS", "FILLS", "STYLES",
                                                     "PINPROPERTIES", "PROPERTYDEFINITIONS", "SCANCHAINS"):
                section = words[0]
                sections[section] = []
            elif words[0] == "END" and words[1:2] == [section]:
                section = "HEADER"
            elif section == "NETS":
                if words[0] == "-":
                    entry = hashlib.sha1()
                    nets[words[1]] = entry
                entry.update(line.encode())
            else:
                sections[section].append(line)
    return sections, {name: digest.hexdigest() for name, digest in nets.items()}


def compare(reference_path, candidate_path, label, removed=()):
    reference_sections, reference_nets = read_sections(reference_path)
    written_sections, written_nets = read_sections(candidate_path)
    problems = []
    for section in sorted(set(reference_sections) | set(written_sections)):
        if section == "VIAS":
            extra = set(reference_sections.get(section, [])) - set(written_sections.get(section, []))
            if extra:
                problems.append(f"VIAS lost {len(extra)} lines")
        elif reference_sections.get(section) != written_sections.get(section):
            problems.append(f"section {section} differs")
    names = set(listed) | set(removed)
    for name in removed:
        if name not in reference_nets or name in written_nets:
            problems.append(f"removed net {name} is not in the reference alone")
    changed = sorted(name for name in set(reference_nets) | set(written_nets)
                     if name not in names and reference_nets.get(name) != written_nets.get(name))
    for name in changed[:20]:
        problems.append(f"unlisted net {name} differs")
    if len(changed) > 20:
        problems.append(f"and {len(changed) - 20} more unlisted nets")
    if problems:
        fail(f"{label} outside the listed nets: " + "; ".join(problems))
    unchanged = len([name for name in reference_nets if name not in names])
    say(f"{label}: {unchanged} unlisted nets, components, pins, special nets and blockages identical")


# Against the release database the patched one may differ only in the listed nets, so that a net
# whose connections changed but which is missing from the list stops the run here.
if arguments.base:
    base_db = odb.dbDatabase.create()
    odb.read_db(base_db, arguments.base)
    base_def = os.path.join(work, "base.def")
    odb.write_def(base_db.getChip().getBlock(), base_def)
    removed = []
    if arguments.removed:
        with open(arguments.removed) as stream:
            removed = [line.strip() for line in stream if line.strip()]
    compare(base_def, patched_def, "patched database against the base", removed)
    base_db = None
    step("base database compared")


# scratch session from the DEF
tech = openroad.Tech()
for path in lefs:
    tech.readLef(path)
design = openroad.Design(tech)
design.readDef(patched_def)
scratch = design.getBlock()
step(f"scratch session read {len(lefs)} LEFs and the DEF")

scratch_layers = [layer.getName() for layer in tech.getDB().getTech().getLayers()]
patched_layers = [layer.getName() for layer in patched_db.getTech().getLayers()]
if scratch_layers != patched_layers:
    fail(f"layers of the LEFs {scratch_layers} differ from the database's {patched_layers}")
scratch_vias = sorted(via.getName() for via in tech.getDB().getTech().getVias())
patched_vias = sorted(via.getName() for via in patched_db.getTech().getVias())
if scratch_vias != patched_vias:
    fail("technology vias of the LEFs differ from the database's")


# The path iterator leaves out the wires' patches (RECT), and the decoder does not return their
# offsets in Python, so the offsets are read from the raw wire and placed at the decoder's points.
def wire_patches(wire):
    offsets = [(wire.getData(index), wire.getData(index + 1), wire.getData(index + 2), wire.getData(index + 3))
               for index in range(wire.length()) if wire.getOpcode(index) & 0x0F == 14]
    if not offsets:
        return [], offsets
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    x = y = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = offsets[len(patches)]
            patches.append((decoder.getLayer(), x + x1, y + y1, x + x2, y + y2))
        opcode = decoder.next()
    if len(patches) != len(offsets):
        fail(f"patches of {wire.getNet().getName()} could not be read")
    return patches, offsets


def wire_shapes(wire):
    segments = []
    vias = []
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    path = odb.dbWirePath()
    while iterator.getNextPath(path):
        item = odb.dbWirePathShape()
        while iterator.getNextShape(item):
            shape = item.shape
            box = shape.getBox()
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                outline = via.getBBox()
                vias.append((via, box.xMin() - outline.xMin(), box.yMin() - outline.yMin()))
            else:
                segments.append((shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return segments + wire_patches(wire)[0], vias


# hold every other net as special wiring
listed_set = set(listed)
held_supply = {net.getName() for net in scratch.getNets() if net.isSpecial()}
held = 0
held_shapes = 0
for net in scratch.getNets():
    name = net.getName()
    if name in listed_set:
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None:
        segments, vias = wire_shapes(wire)
        swire = odb.dbSWire_create(net, "ROUTED")
        for layer, x1, y1, x2, y2 in segments:
            odb.dbSBox_create(swire, layer, x1, y1, x2, y2, "NONE")
        for via, x, y in vias:
            odb.dbSBox_create(swire, via, x, y, "NONE")
        held_shapes += len(segments) + len(vias)
        odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
step(f"held {held} nets as special wiring, {held_shapes} shapes")

for name in listed:
    net = scratch.findNet(name)
    if net is None:
        fail(f"listed net {name} is not in the scratch DEF")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.clearGuides()

# route the listed nets
tcl(f"source {layers_script}")
drc_report = os.path.join(work, "route_nets_drc.rpt")
antenna_report = os.path.join(work, "route_nets_antenna.rpt")
router = design.getTritonRoute()


def unroute_listed():
    for name in listed:
        wire = scratch.findNet(name).getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)


# held nets that a violation names beside a listed net
def blocking_nets():
    names = set()
    with open(drc_report) as stream:
        for line in stream:
            if line.strip().startswith("srcs:"):
                sources = [word[4:] for word in line.split() if word.startswith("net:")]
                if any(name in listed_set for name in sources):
                    names.update(name for name in sources if name not in listed_set)
    return sorted(names)


def route(label):
    violations = None
    antenna_nets = None
    for round_number in range(1, arguments.antenna_rounds + 1):
        if round_number > 1:
            unroute_listed()
        tcl("global_route -allow_congestion -verbose")
        # Antenna repair by jumpers only, since the revision may not add a diode. Later rounds raise the
        # margin so that the global router's estimate breaks more of the long runs.
        margin = 20 * (round_number - 1)
        tcl(f"repair_antennas -jumper_only -ratio_margin {margin}")
        step(f"{label}, round {round_number}: global route and jumper repair at a margin of {margin}%")
        # A violation against a held net cannot be mended by the router, so it stops early and the net is
        # freed below.
        tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter 20 -verbose 1")
        violations = router.getNumDRVs()
        step(f"{label}, round {round_number}: detailed route, {violations} DRC violations")
        tcl(f"check_antennas -report_file {antenna_report}")
        antenna_nets = design.getAntennaChecker().antennaViolationCount()
        step(f"{label}, round {round_number}: {antenna_nets} nets over the antenna rule")
        if antenna_nets == 0:
            break
    return violations, antenna_nets


violations, antenna_nets = route("listed nets")

# A violation against a held net cannot be mended by the router. Such a net is freed and the whole run
# starts again from the patched database with it on the list, in a new process, since the global router
# keeps its net list within a session.
if violations != 0 and arguments.neighbour_round < arguments.neighbour_rounds:
    freed = blocking_nets()
    for name in freed:
        net = scratch.findNet(name)
        if net is None or name in held_supply or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            fail(f"violation beside held net {name}, which may not be routed again")
    if freed:
        nets_file = os.path.join(work, f"nets_{arguments.neighbour_round + 1}.txt")
        with open(nets_file, "w") as stream:
            stream.write("\n".join(listed + freed) + "\n")
        say(f"freeing held nets {' '.join(freed)}, which a DRC violation names beside a listed net; "
            f"starting again with {nets_file}")
        command = [shutil.which("openroad"), "-python", "-exit", "-no_splash", "-threads", tcl("thread_count"),
                   os.path.abspath(__file__)]
        skip = False
        for word in sys.argv[1:]:
            if skip:
                skip = False
                continue
            if word in ("--nets", "--neighbour-round"):
                skip = True
                continue
            command.append(word)
        command += ["--nets", nets_file, "--neighbour-round", str(arguments.neighbour_round + 1)]
        sys.stdout.flush()
        sys.stderr.flush()
        os.execv(command[0], command)
if arguments.routed:
    with open(arguments.routed, "w") as stream:
        stream.write("\n".join(listed) + "\n")

if violations != 0:
    fail(f"detailed route ends with {violations} DRC violations ({drc_report})")
if antenna_nets != 0:
    fail(f"{antenna_nets} nets still over the antenna rule after {arguments.antenna_rounds} rounds ({antenna_report})")

for net in scratch.getNets():
    if not net.isSpecial() and net.getName() not in listed_set:
        fail(f"unlisted net {net.getName()} was left regular in the scratch session")


# connectivity: every pin's shapes touch one connected body of wire
def touches(first, second):
    return first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3] \
        and first[2] <= second[4] and second[2] <= first[4]


def pin_boxes(iterm):
    return [(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()) for layer, rect in iterm.getGeometries()]


def bterm_boxes(bterm):
    boxes = []
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def open_pins(net):
    pieces = []
    wire = net.getWire()
    if wire is not None:
        segments, vias = wire_shapes(wire)
        for layer, x1, y1, x2, y2 in segments:
            pieces.append([(layer.getName(), x1, y1, x2, y2)])
        for via, x, y in vias:
            pieces.append([(box.getTechLayer().getName(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
                           for box in via.getBoxes()])
    pins = [(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", pin_boxes(iterm)) for iterm in net.getITerms()
            if iterm.getSigType() not in ("POWER", "GROUND")]
    pins += [(bterm.getName(), bterm_boxes(bterm)) for bterm in net.getBTerms()]
    items = pieces + [boxes for name, boxes in pins]
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            if root(first) == root(second):
                continue
            if any(touches(a, b) for a in items[first] for b in items[second]):
                parent[root(first)] = root(second)
    pin_roots = {root(len(pieces) + index) for index in range(len(pins))}
    if len(pin_roots) <= 1:
        return []
    main = max(pin_roots, key=lambda value: sum(1 for index in range(len(pins)) if root(len(pieces) + index) == value))
    return [name for index, (name, boxes) in enumerate(pins) if root(len(pieces) + index) != main]


dbu = scratch.getDbUnitsPerMicron()
table = []
for name in listed:
    net = scratch.findNet(name)
    pins = net.getITermCount() + net.getBTermCount()
    wire = net.getWire()
    if pins > 1 and wire is None:
        fail(f"listed net {name} with {pins} pins has no wire after routing")
    missing = open_pins(net)
    if missing:
        fail(f"listed net {name} is open at {' '.join(missing)}")
    segments, vias = wire_shapes(wire) if wire is not None else ([], [])
    used = {layer.getName() for layer, x1, y1, x2, y2 in segments}
    for via, x, y in vias:
        used.update(box.getTechLayer().getName() for box in via.getBoxes()
                    if box.getTechLayer().getType() == "ROUTING")
    if used & {"TopMetal1", "TopMetal2"}:
        fail(f"listed net {name} was routed on {sorted(used)}")
    length = wire.getLength() / dbu if wire is not None else 0.0
    order = [layer for layer in scratch_layers if layer in used]
    table.append((name, pins, length, len(vias), " ".join(order)))
step("every listed net connects all its pins")

# splice the new wiring into the patched database
patched_tech = patched_db.getTech()


def patched_rule(rule):
    if rule is None:
        return None
    found = patched.findNonDefaultRule(rule.getNonDefaultRule().getName())
    if found is None:
        fail(f"non-default rule {rule.getNonDefaultRule().getName()} is not in the patched database")
    return found.getLayerRule(patched_tech.findLayer(rule.getLayer().getName()))


def patched_via(via):
    found = patched.findVia(via.getName())
    if found is not None:
        return found
    found = odb.dbVia_create(patched, via.getName())
    if via.hasParams():
        found.setViaParams(via.getViaParams())
    else:
        for box in via.getBoxes():
            odb.dbBox_create(found, patched_tech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    say(f"via {via.getName()} added to the patched database")
    return found


def copy_wire(source, net):
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    offsets = wire_patches(source)[1]
    patches = 0
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = patched_tech.findLayer(decoder.getLayer().getName())
            kind = decoder.getWireType()
            rule = None
            if decoder.peek() == odb.dbWireDecoder.RULE:
                decoder.next()
                rule = patched_rule(decoder.getRule())
            extra = [rule] if rule is not None else []
            if opcode == odb.dbWireDecoder.PATH:
                encoder.newPath(layer, kind, *extra)
            elif opcode == odb.dbWireDecoder.JUNCTION:
                encoder.newPath(junctions[decoder.getJunctionValue()], kind, *extra)
            elif opcode == odb.dbWireDecoder.SHORT:
                encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, kind, *extra)
            else:
                encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, kind, *extra)
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(patched_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(patched_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*offsets[patches])
            patches += 1
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(patched.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(patched.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"wire opcode {opcode} of {net.getName()} is not handled")
        opcode = decoder.next()
    encoder.end()
    return wire


def shape_list(wire):
    segments, vias = wire_shapes(wire)
    return sorted([(layer.getName(), x1, y1, x2, y2) for layer, x1, y1, x2, y2 in segments]
                  + [(via.getName(), x, y) for via, x, y in vias])


for name in listed:
    net = patched.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    net.clearGuides()
    source = scratch.findNet(name).getWire()
    if source is None:
        continue
    copy = copy_wire(source, net)
    if shape_list(copy) != shape_list(source):
        fail(f"spliced wiring of {name} differs from the routed wiring")
# written under a temporary name and renamed once every check has passed
unchecked = arguments.output + ".unchecked"
odb.write_db(patched_db, unchecked)
step(f"wrote {unchecked}")

# compare the written database with its input, and with the base database when given
written_db = odb.dbDatabase.create()
odb.read_db(written_db, unchecked)
written = written_db.getChip().getBlock()
written_def = os.path.join(work, "written.def")
odb.write_def(written, written_def)


compare(patched_def, written_def, "written database against its input")

instances = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                              inst.getPlacementStatus()) for inst in patched.getInsts()}
for inst in written.getInsts():
    state = instances.pop(inst.getName(), None)
    if state != (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(), inst.getPlacementStatus()):
        fail(f"instance {inst.getName()} was added, moved or changed")
if instances:
    fail(f"{len(instances)} instances are missing from the written database")
step(f"{len(written.getInsts())} instances, masters and places unchanged")

# routed nets
width = max(len(name) for name in listed)
say(f"{'net':<{width}}  pins  length (um)  vias  layers")
for name, pins, length, vias, used in table:
    say(f"{name:<{width}}  {pins:4d}  {length:11.1f}  {vias:4d}  {used}")
os.replace(unchecked, arguments.output)
step(f"PASS, {arguments.output} written, {len(listed)} nets routed, 0 DRC violations, 0 antenna violations")
sys.stdout.flush()
