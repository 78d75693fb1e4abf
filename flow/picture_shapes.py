# ======================================================================
# picture_shapes.py    Shapes of a tme database for the pictures
# ======================================================================
# Usage: openroad -python -exit flow/picture_shapes.py ODB SHAPES

import collections
import os
import re
import sys

import odb

database_path = sys.argv[1]
shapes_path = sys.argv[2]

if not os.path.isfile(database_path):
    sys.exit("picture_shapes: no database %s" % database_path)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

# ----------------------------------------------------------------------
# Units by instance name
# ----------------------------------------------------------------------

UNITS = {
    "u_ingress":    "ingress",
    "u_post":       "post",
    "u_bind":       "bind",
    "u_bucket0":    "bind",
    "u_bucket1":    "bind",
    "u_template":   "template",
    "u_template0":  "template",
    "u_template1":  "template",
    "u_counter":    "counter",
    "u_counter0":   "counter",
    "u_counter1":   "counter",
    "u_counter2":   "counter",
    "u_counter3":   "counter",
    "u_map_cache":  "arrival",
    "u_arrival0":   "arrival",
    "u_arrival1":   "arrival",
    "u_arrival2":   "arrival",
    "u_arrival3":   "arrival",
    "u_complete":   "complete",
    "u_address":    "address",
    "u_egress":     "egress",
    "u_ring":       "ring",
    "u_tap":        "tap",
    "u_mbist":      "bist",
    "u_reset_core": "buffer",
    "u_reset_ring": "buffer",
}

# Ties in the vote below go to the earlier unit of this list
ORDER = ["ingress", "post", "bind", "template", "counter", "arrival", "complete",
         "address", "egress", "ring", "tap", "bist", "buffer"]

SKIPPED_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP",
                 "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT",
                 "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}

SYNTHESIS_NAME = re.compile(r"^_\d+_$")


def prefix_of(name):
    return re.split(r"[./]", name.lstrip("\\"), maxsplit=1)[0]


def drawn(inst):
    master = inst.getMaster()
    if master.getType() in SKIPPED_TYPES or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        return False
    return inst.isPlaced()


insts = sorted((inst for inst in block.getInsts() if drawn(inst)), key=lambda inst: inst.getName())
unit = {}
for inst in insts:
    prefix = prefix_of(inst.getName())
    if prefix in UNITS:
        unit[inst.getName()] = UNITS[prefix]

# ----------------------------------------------------------------------
# Units of the unnamed logic
# ----------------------------------------------------------------------
# Synthesis flattens the design and names most gates _N_, and the flow
# names its buffers after itself. Every such cell takes the unit of the
# registers that it feeds, by majority over its fanout, one logic level
# per round. Cells that feed only ports then take the unit of their
# drivers. Clock pins and nets of more than 64 pins carry no vote.

def signal_net(net):
    return net is not None and net.getSigType() == "SIGNAL" and net.getITermCount() <= 64


drivers = collections.defaultdict(list)
loads = collections.defaultdict(list)
for inst in insts:
    name = inst.getName()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not signal_net(net) or iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        for other in net.getITerms():
            other_name = other.getInst().getName()
            if other_name == name or other.getMTerm().getSigType() != "SIGNAL":
                continue
            if iterm.isOutputSignal() and other.isInputSignal():
                loads[name].append(other_name)
            elif iterm.isInputSignal() and other.isOutputSignal():
                drivers[name].append(other_name)


def vote(names, labels):
    counts = collections.Counter(labels[other] for other in names if labels.get(other, "buffer") != "buffer")
    if not counts:
        return None
    return min(counts, key=lambda label: (-counts[label], ORDER.index(label)))


def propagate(labels, neighbours):
    pending = [inst.getName() for inst in insts if inst.getName() not in labels]
    while pending:
        found = {}
        for name in pending:
            label = vote(neighbours[name], labels)
            if label:
                found[name] = label
        if not found:
            break
        labels.update(found)
        pending = [name for name in pending if name not in found]


logic_unit = dict(unit)
propagate(logic_unit, loads)
propagate(logic_unit, drivers)

for inst in insts:
    name = inst.getName()
    if name in unit:
        continue
    if SYNTHESIS_NAME.match(name) and name in logic_unit:
        unit[name] = logic_unit[name]
    else:
        unit[name] = "buffer"

# ----------------------------------------------------------------------
# Clock nets by root port
# ----------------------------------------------------------------------
# Followed forward from every input port through buffers, inverters and
# clock gates, as flow/scan_clock.tcl follows them back. A port is a
# clock root when the walk reaches a register clock pin.

PASSING = re.compile(r"^(BUF|INV|CKINV|HB|ICG)")


def clock_tree(bterm):
    nets = {}
    cells = []
    registers = 0
    queue = [bterm.getNet()]
    while queue:
        net = queue.pop()
        if net is None or net.getName() in nets:
            continue
        nets[net.getName()] = "trunk"
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if PASSING.match(inst.getMaster().getName()) and iterm.getMTerm().getName() in ("A", "CLK"):
                cells.append(inst.getName())
                queue.extend(output.getNet() for output in inst.getITerms() if output.isOutputSignal())
            elif iterm.getMTerm().getSigType() == "CLOCK":
                nets[net.getName()] = "leaf"
                registers += 1
    return nets, cells, registers


clock_root = {}
clock_level = {}
clock_cells = {}
for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
    if bterm.getIoType() != "INPUT" or bterm.getSigType() in ("POWER", "GROUND"):
        continue
    nets, cells, registers = clock_tree(bterm)
    if registers == 0:
        continue
    for name, level in nets.items():
        clock_root.setdefault(name, bterm.getName())
        clock_level.setdefault(name, level)
    for name in cells:
        clock_cells.setdefault(name, bterm.getName())

# ----------------------------------------------------------------------
# Clock wires, or their route guides before detailed route
# ----------------------------------------------------------------------

def wire_boxes(net):
    wire = net.getWire()
    if wire is None:
        return []
    boxes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            box = shape.shape
            boxes.append((shape.layer.getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return boxes


def guide_boxes(net):
    boxes = []
    for guide in net.getGuides():
        box = guide.getBox()
        boxes.append((guide.getLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return boxes

# ----------------------------------------------------------------------
# Shape list
# ----------------------------------------------------------------------

def microns(box):
    if not isinstance(box, tuple):
        box = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return " ".join("%.3f" % (value / micron) for value in box)


lines = []
lines.append("design %s %s" % (block.getName(), os.path.basename(database_path)))
lines.append("die " + microns(block.getDieArea()))

for inst in insts:
    name = inst.getName()
    if inst.getMaster().isBlock():
        lines.append("macro %s %s %s" % (unit[name], name, microns(inst.getBBox())))
    else:
        kind = "clock" if name in clock_cells else "cell"
        lines.append("%s %s %s" % (kind, unit[name], microns(inst.getBBox())))

for bterm in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    label = vote([iterm.getInst().getName() for iterm in net.getITerms()], logic_unit) or "buffer"
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            lines.append("pin %s %s %s" % (label, bterm.getName(), microns(box)))

wires = 0
guides = 0
for name in sorted(clock_root):
    net = block.findNet(name)
    boxes = wire_boxes(net)
    wires += len(boxes)
    if not boxes:
        boxes = guide_boxes(net)
        guides += len(boxes)
    kind = "wire" if net.getWire() is not None else "guide"
    for layer, box in boxes:
        lines.append("%s %s %s %s %s" % (kind, clock_root[name], clock_level[name], layer, microns(box)))

with open(shapes_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")

counts = collections.Counter(unit.values())
orphans = sum(1 for name in unit if SYNTHESIS_NAME.match(name) and name not in logic_unit)
print("picture_shapes: %d cells, %d macros, %d clock nets, %d clock wire and %d guide shapes"
      % (len(insts), sum(inst.getMaster().isBlock() for inst in insts), len(clock_root), wires, guides))
print("picture_shapes: " + " ".join("%s=%d" % (label, counts[label]) for label in ORDER)
      + ", of them %d synthesized cells without a unit" % orphans)
