# ======================================================================
# eco_route_changed.py    Route only the ECO's changed nets
# ======================================================================
# Usage: openroad -python -exit flow/eco_route_changed.py PATCHED.def
#        CHANGED_NETS.txt ROUTED_NETS.txt ROUTED.def DRC.rpt
#        THREADS NEW_CELL_PREFIX LEF...
#
# The router has no mode for a subset of nets: given a routed block, it
# computes pin access for every instance and works over the whole die,
# and it stops on any pin that a new neighbour left without an access
# point, on nets that the ECO did not touch (DRT-1231). Here every net
# that is held becomes a special net whose shapes are special wires, so
# the router sees them as fixed metal and routes only the changed nets.
# The session reads the DEF, since a database converted in place
# crashed the router. Only the changed nets' wiring leaves the session.

import sys

import odb
from openroad import Design, Tech

(patched_def, changed_path, routed_path, routed_def, drc_report, threads,
 new_cell_prefix) = sys.argv[1:8]
lefs = sys.argv[8:]

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(patched_def)
block = design.getBlock()

changed = set(open(changed_path).read().split())
if not changed:
    sys.exit("eco route: no changed nets")

# ----------------------------------------------------------------------
# Nets in the way of the new cells' pins
# ----------------------------------------------------------------------
# A held wire on M1 or M2, or a V1 via, over a pin of a new cell leaves
# the router no way into the pin but a short (r15). Such nets are
# routed again with the changed ones.

PIN_LAYERS = {"M1", "V1", "M2"}
margin = int(0.02 * block.getDbUnitsPerMicron())
pins = []
for inst in block.getInsts():
    if not inst.getName().startswith(new_cell_prefix):
        continue
    for iterm in inst.getITerms():
        if iterm.getSigType() not in ("SIGNAL", "CLOCK") or iterm.getNet() is None:
            continue
        box = iterm.getBBox()
        pins.append((box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
if not pins:
    sys.exit(f"eco route: no cell named {new_cell_prefix}*")


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                yield ("via", box.getTechVia() or box.getVia(), shape.point.getX(), shape.point.getY(), box)
            else:
                yield ("wire", shape.layer, box.xMin(), box.yMin(), box.xMax(), box.yMax())


def in_the_way(net):
    for item in wire_shapes(net.getWire()):
        if item[0] == "via":
            if item[1].getBottomLayer().getName() not in ("M1", "M2"):
                continue
            box = item[4]
            x1, y1, x2, y2 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        else:
            if item[1].getName() not in PIN_LAYERS:
                continue
            x1, y1, x2, y2 = item[2:6]
        for px1, py1, px2, py2 in pins:
            if x1 < px2 and px1 < x2 and y1 < py2 and py1 < y2:
                return True
    return False


blockers = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed or net.getWire() is None:
        continue
    if in_the_way(net):
        blockers.append(net.getName())
        odb.dbWire_destroy(net.getWire())
print(f"eco route: {len(blockers)} held nets over new pins routed again: {' '.join(sorted(blockers))}")
routed = changed | set(blockers)
with open(routed_path, "w") as routed_list:
    routed_list.write("\n".join(sorted(routed)) + "\n")

# ----------------------------------------------------------------------
# Held nets become special
# ----------------------------------------------------------------------

held = 0
shapes = 0
pending = set(routed)
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    if name in routed:
        if net.getWire() is not None:
            sys.exit(f"eco route: changed net {name} still has wires")
        pending.discard(name)
        continue
    wire = net.getWire()
    if wire is not None:
        special = odb.dbSWire_create(net, "ROUTED")
        for item in wire_shapes(wire):
            if item[0] == "via":
                odb.dbSBox_create(special, item[1], item[2], item[3], "NONE")
            else:
                odb.dbSBox_create(special, item[1], item[2], item[3], item[4], item[5], "NONE")
            shapes += 1
        odb.dbWire_destroy(wire)
    for iterm in net.getITerms():
        iterm.setSpecial()
    net.setSpecial()
    held += 1

if pending:
    sys.exit(f"eco route: changed nets not in the DEF: {sorted(pending)[:10]}")
print(f"eco route: {held} nets held as {shapes} special shapes")

# ----------------------------------------------------------------------
# Global and detailed route of the rest
# ----------------------------------------------------------------------

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M2-M7")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -output_drc {drc_report} "
                     "-droute_end_iter 64 -verbose 1")

violations = design.evalTclString("detailed_route_num_drvs")
print(f"eco route: {violations} violations after detailed routing")
if not violations.strip().isdigit() or int(violations) != 0:
    sys.exit(1)

unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    sys.exit(f"eco route: unrouted nets {unrouted[:10]}")

design.evalTclString(f"write_def {routed_def}")
