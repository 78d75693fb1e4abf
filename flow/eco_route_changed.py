# ======================================================================
# eco_route_changed.py    Route only the ECO's changed nets
# ======================================================================
# Usage: openroad -python -exit flow/eco_route_changed.py PATCHED.def
#        CHANGED_NETS.txt ROUTED.def DRC.rpt THREADS LEF...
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

patched_def, changed_path, routed_def, drc_report, threads = sys.argv[1:6]
lefs = sys.argv[6:]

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
# Held nets become special
# ----------------------------------------------------------------------

held = 0
shapes = 0
for net in block.getNets():
    if net.isSpecial():
        continue
    name = net.getName()
    if name in changed:
        if net.getWire() is not None:
            sys.exit(f"eco route: changed net {name} still has wires")
        changed.discard(name)
        continue
    wire = net.getWire()
    if wire is not None:
        special = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    odb.dbSBox_create(special, via, shape.point.getX(), shape.point.getY(), "NONE")
                else:
                    odb.dbSBox_create(special, shape.layer, box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      "NONE")
                shapes += 1
        odb.dbWire_destroy(wire)
    for iterm in net.getITerms():
        iterm.setSpecial()
    net.setSpecial()
    held += 1

if changed:
    sys.exit(f"eco route: changed nets not in the DEF: {sorted(changed)[:10]}")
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
