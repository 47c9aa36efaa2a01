# Routing of the hold step's nets (flow/eco_hold.tcl) in a cropped copy of the block.
#
# The copy keeps the cells and the supply grid around the nets, and the wires of every other net
# there as obstructions, so that the router neither holds the whole block's wires nor moves them.
# The routed wires are then written into the uncropped database.
import os
import re
import sys

import odb
from openroad import Design, Tech

results = os.environ["RESULTS_DIR"]
reports = os.environ["REPORTS_DIR"]
placed = f"{results}/5_5_eco_hold_placed.odb"
# The crop reaches this far beyond the nets' pins and guides, and the routes must stay within
# half of it, where the copy still holds every neighbouring shape.
margin_um = 10.0


# Rect's own intersects and contains fail on overload resolution in this build's bindings.
def meets(box, other):
    return (box.xMin() <= other.xMax() and other.xMin() <= box.xMax()
            and box.yMin() <= other.yMax() and other.yMin() <= box.yMax())


def within(box, other):
    return (other.xMin() <= box.xMin() and box.xMax() <= other.xMax()
            and other.yMin() <= box.yMin() and box.yMax() <= other.yMax())


def fail(message):
    print(f"[ERROR FLW-0990] {message}")
    sys.exit(1)


def say(text):
    print(text)
    with open(f"{reports}/5_eco_hold.txt", "a") as report:
        report.write(text + "\n")


names = open(f"{results}/5_5_eco_hold.nets").read().split()
if not names:
    fail("no nets to route")

tech = Tech()
design = Design(tech)
design.readDb(placed)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
margin = int(margin_um * dbu)

# the crop
nets = []
boxes = []
for name in names:
    net = block.findNet(name)
    if net is None:
        fail(f"net {name} is not in {placed}")
    if not net.getGuides():
        fail(f"net {name} has no global route guides")
    nets.append(net)
    boxes += [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [pin.getBBox() for term in net.getBTerms() for pin in term.getBPins()]
    boxes += [guide.getBox() for guide in net.getGuides()]
window = odb.Rect(min(box.xMin() for box in boxes) - margin, min(box.yMin() for box in boxes) - margin,
                  max(box.xMax() for box in boxes) + margin, max(box.yMax() for box in boxes) + margin)
inner = odb.Rect(window.xMin() + margin // 2, window.yMin() + margin // 2,
                 window.xMax() - margin // 2, window.yMax() - margin // 2)
say("crop: %.1f x %.1f um at (%.1f, %.1f)" % (window.dx() / dbu, window.dy() / dbu,
                                               window.xMin() / dbu, window.yMin() / dbu))

# other nets' wires in the window become obstructions
kept = set(names)
obstructions = 0


def obstruct(layer, box):
    global obstructions
    if meets(box, window):
        odb.dbObstruction_create(block, layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())
        obstructions += 1


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                via = shape.shape.getTechVia() or shape.shape.getVia()
                x, y = shape.point.x(), shape.point.y()
                for box in via.getBoxes():
                    yield box.getTechLayer(), odb.Rect(box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            else:
                yield shape.layer, shape.shape.getBox()


def outline(wire):
    return sorted((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for layer, box in wire_shapes(wire))


# A net's wires keep to its guides within a gcell or so, and the new routes keep 5 um clear of the
# crop's edge, so only nets with a guide in the crop are decoded.
for net in list(block.getNets()):
    if net.getName() in kept or net.isSpecial():
        continue
    wire = net.getWire()
    if wire is not None and any(meets(guide.getBox(), window) for guide in net.getGuides()):
        for layer, box in wire_shapes(wire):
            obstruct(layer, box)
    for term in net.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                obstruct(box.getTechLayer(), odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    odb.dbNet_destroy(net)

removed = 0
for inst in list(block.getInsts()):
    box = inst.getBBox()
    if not meets(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()), window):
        odb.dbInst_destroy(inst)
        removed += 1
say(f"crop: {len(names)} nets, {len(block.getInsts())} cells kept, {removed} removed, {obstructions} obstructions")

# route
drc_report = f"{reports}/5_eco_hold_drc.rpt"
design.evalTclString(
    f"tee -variable ::route_output {{detailed_route -output_drc {drc_report} -verbose 1 "
    f"-droute_end_iter {os.environ['DETAILED_ROUTE_END_ITERATION']}}}")
output = design.evalTclString("set ::route_output")
counts = re.findall(r"Number of violations = (\d+)", output)
if not counts:
    fail("the router's output gives no violation count")
say(f"router: {counts[-1]} violations at the end")
if int(counts[-1]) != 0:
    fail(f"the router left {counts[-1]} violations (see {drc_report})")

for net in nets:
    wire = net.getWire()
    if wire is None:
        fail(f"net {net.getName()} has no wire")
    if not all(within(box, inner) for layer, box in wire_shapes(wire)):
        fail(f"net {net.getName()} is routed outside the crop's inner part")

# the routed wires into the uncropped database
full = odb.dbDatabase.create()
odb.read_db(full, placed)
full_block = full.getChip().getBlock()
full_tech = full.getTech()
for net in nets:
    target = full_block.findNet(net.getName())
    if target.getWire() is not None:
        fail(f"net {net.getName()} already has a wire in {placed}")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire.create(target))
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    # junction ids of the source wire against those of the new one
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(full_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 full_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       full_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(full_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            via = full_block.findVia(decoder.getVia().getName())
            if via is None:
                via = odb.dbVia.copy(full_block, decoder.getVia())
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == odb.dbWireDecoder.RECT:
            # The bindings cannot return getRect's four values; the opcode's operands hold them.
            index = decoder.getJunctionId()
            encoder.addRect(*(net.getWire().getData(index + offset) for offset in range(4)))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(full_block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(full_block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"net {net.getName()}: wire opcode {opcode} is not copied")
    encoder.end()
    source_shapes = outline(net.getWire())
    if outline(target.getWire()) != source_shapes:
        fail(f"net {net.getName()}: the copied wire differs from the routed one")
    say(f"routed {net.getName()}: {net.getWire().getLength() / dbu:.2f} um, {len(source_shapes)} shapes copied")
odb.write_db(full, f"{results}/5_5_eco_hold_routed.odb")
