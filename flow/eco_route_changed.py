# ======================================================================
# eco_route_changed.py    Route only the ECO's changed nets
# ======================================================================
# Usage: openroad -python -exit flow/eco_route_changed.py PATCHED.def
#        CHANGED_NETS.txt ROUTED_NETS.txt ROUTED.def DRC.rpt
#        THREADS NEW_CELL_PREFIX LEF...
#
# Environment: ECO_ROUTE_END_ITER (the router's last iteration, 64 by
# default) and ECO_ROUTE_HOLD (a file of nets over new pins that are
# held all the same). If violations remain, the nets over new pins that
# the router's report names are written to DRC.rpt.hold and the script
# exits with 3: the stage then routes once more with those nets held
# (r17: net7596, 30 pins, could not reach its own pin at _92792_/B1 once
# routed again; held, the new pin under it was reached all the same).
#
# The router has no mode for a subset of nets: given a routed block, it
# computes pin access for every instance and works over the whole die,
# and it stops on any pin that a new neighbour left without an access
# point, on nets that the ECO did not touch (DRT-1231). Here every net
# that is held becomes a special net whose shapes are special wires, so
# the router sees them as fixed metal and routes only the changed nets.
# The session reads the DEF, since a database converted in place
# crashed the router. Only the changed nets' wiring leaves the session.

import os
import re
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


def def_rects(path):
    """Patch rectangles of each net's routing in the DEF (RECT statements),
    which the wire path iterator does not return"""
    rects = {}
    net = None
    in_nets = False
    point = re.compile(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*RECT\s*"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
            if "RECT" in line:
                match = point.search(line)
                if not match or net is None:
                    sys.exit(f"eco route: unparsed RECT in the DEF: {line.strip()}")
                layer, x, y, x1, y1, x2, y2 = match.groups()
                x, y = int(x), int(y)
                rects.setdefault(net, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return rects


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
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        if layer not in PIN_LAYERS:
            continue
        for px1, py1, px2, py2 in pins:
            if x1 < px2 and px1 < x2 and y1 < py2 and py1 < y2:
                return True
    return False


# The wire path iterator leaves out the routing's patch rectangles (DEF
# RECT, about 98,000 in 1.0), so they are read from the DEF itself; held
# without them, the router placed wires against them (r16's markers).
patches = def_rects(patched_def)
layers = {layer.getName(): layer for layer in tech.getDB().getTech().getLayers()}

hold = set()
if os.environ.get("ECO_ROUTE_HOLD"):
    hold = set(open(os.environ["ECO_ROUTE_HOLD"]).read().split())
    print(f"eco route: held although over new pins: {' '.join(sorted(hold))}")
blockers = []
for net in block.getNets():
    if net.isSpecial() or net.getName() in changed or net.getWire() is None:
        continue
    if net.getName() in hold:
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

patch_count = 0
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
        for layer, x1, y1, x2, y2 in patches.pop(name, []):
            odb.dbSBox_create(special, layers[layer], x1, y1, x2, y2, "NONE")
            shapes += 1
            patch_count += 1
        odb.dbWire_destroy(wire)
    for iterm in net.getITerms():
        iterm.setSpecial()
    net.setSpecial()
    held += 1

if pending:
    sys.exit(f"eco route: changed nets not in the DEF: {sorted(pending)[:10]}")
unused = [name for name, rects in patches.items() if name not in routed and rects]
if unused:
    sys.exit(f"eco route: patch rectangles of nets that are not held: {unused[:10]}")
print(f"eco route: {held} nets held as {shapes} special shapes, {patch_count} of them patch rectangles")

# ----------------------------------------------------------------------
# Global and detailed route of the rest
# ----------------------------------------------------------------------

design.evalTclString(f"set_thread_count {threads}")
design.evalTclString("set_routing_layers -signal M2-M7 -clock M2-M7")
design.evalTclString("global_route -verbose")
design.evalTclString(f"detailed_route -output_drc {drc_report} "
                     f"-droute_end_iter {os.environ.get('ECO_ROUTE_END_ITER', '64')} -verbose 1")

violations = design.evalTclString("detailed_route_num_drvs")
print(f"eco route: {violations} violations after detailed routing")
if not violations.strip().isdigit():
    sys.exit(1)
if int(violations) != 0:
    text = open(drc_report).read()
    named = set()
    for sources in re.findall(r"srcs: ([^\n]*)", text):
        named |= {source[4:] for source in sources.split() if source.startswith("net:")}
    named |= {name.replace("[", "\\[").replace("]", "\\]") for name in named}
    again = sorted(named & set(blockers))
    print(f"eco route: nets over new pins in the violations: {' '.join(again) or 'none'}")
    if not again:
        sys.exit(1)
    with open(drc_report + ".hold", "w") as hold_file:
        hold_file.write("\n".join(sorted(hold | set(again))) + "\n")
    sys.exit(3)

unrouted = [net.getName() for net in block.getNets()
            if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
if unrouted:
    sys.exit(f"eco route: unrouted nets {unrouted[:10]}")

design.evalTclString(f"write_def {routed_def}")
