# ======================================================================
# eco_corner_fix.py    Corner-spacing markers of the ECO route, mended
# ======================================================================
# Usage: openroad -python -exit flow/eco_corner_fix.py ROUTED.def
#        MARKERS.txt ROUTED_NETS.txt OUT.def FIXES.txt LEF...
#
# The ECO's route holds every untouched net as special metal, and the
# router does not hold a layer's CORNERSPACING rule against special
# shapes: r16 left 28 markers, each between a convex corner of a routed
# net's wire or via pad and a held net's shape on the next track, with
# no parallel run between them (their projections apart by 0 to 8 nm
# along the track, 18 nm across it). Such a pair is mended on the routed
# net alone: its shape is lengthened along the track by a patch
# rectangle until it runs 1 nm alongside the held shape, which turns the
# corner-to-corner case into the ordinary side-by-side spacing of the
# next track. Held nets keep their metal.
#
# MARKERS.txt holds the router checker's markers on routed nets
# (flow/eco_route_check.tcl: LAYER X1 Y1 X2 Y2 TYPE NET,NET). Each
# Corner_Spacing marker gets one patch, a spacing marker of a routed
# net with itself gets its gap filled, and any other marker gets a line
# saying that it stays: the stage's last check lists what is left, and
# the sign-off judges it. The patched DEF is checked again
# by the stage, and the sign-off judges it; a patch is never taken as a
# pass by itself.

import re
import sys

import odb
from openroad import Design, Tech

routed_def, markers_path, routed_path, out_def, fixes_path = sys.argv[1:6]
lefs = sys.argv[6:]

tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(routed_def)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
routed = set(open(routed_path).read().split())
routed |= {name.replace("\\", "") for name in routed}

RECT = re.compile(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+TAPER|\s+TAPERRULE\s+\S+|\s+STYLE\s+\d+)*\s+\(\s*(-?\d+)\s+(-?\d+)"
                  r"\s*(?:-?\d+\s*)?\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def def_rects(path, wanted):
    """Patch rectangles (DEF RECT) of the wanted nets"""
    rects = {}
    net = None
    in_nets = False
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
            if net in wanted and "RECT" in line:
                match = RECT.search(line)
                if not match:
                    sys.exit(f"eco corner fix: unparsed RECT: {line.strip()}")
                layer, x, y, x1, y1, x2, y2 = match.groups()
                x, y = int(x), int(y)
                rects.setdefault(net, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return rects


def shapes(net, layer, rects):
    """Metal of one net on one layer: wires, via pads and patches"""
    out = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    x, y = shape.point.getX(), shape.point.getY()
                    for part in via.getBoxes():
                        if part.getTechLayer() is not None and part.getTechLayer().getName() == layer:
                            out.append((part.xMin() + x, part.yMin() + y, part.xMax() + x, part.yMax() + y))
                elif shape.layer.getName() == layer:
                    out.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    out += [(x1, y1, x2, y2) for name, x1, y1, x2, y2 in rects.get(net.getName(), []) if name == layer]
    return out


def find_net(name):
    """A net by the checker's name, which may lose or keep the DEF escapes"""
    for candidate in (name, name.replace("[", "\\[").replace("]", "\\]"), name.replace("\\", "")):
        net = block.findNet(candidate)
        if net is not None:
            return net
    sys.exit(f"eco corner fix: no net {name}")


def gaps(a, b):
    """Gaps between two boxes along x and y (negative: overlap)"""
    return max(b[0] - a[2], a[0] - b[2]), max(b[1] - a[3], a[1] - b[3])


# A patch can end a few nm short of another shape of the same net on its
# track, which the checker then flags as the net's own spacing (r17: 28
# nm, with end-of-line markers inside the same gap). Such a gap is
# filled with the net's metal in the next round.
markers = []
fills = []
covered = []
others = []
for number, line in enumerate(open(markers_path), 1):
    words = line.split()
    if len(words) != 7:
        sys.exit(f"eco corner fix: {markers_path}:{number}: unparsed line {line.strip()!r}")
    layer, x1, y1, x2, y2, kind, nets = words
    box = tuple(int(round(float(value) * dbu)) for value in (x1, y1, x2, y2))
    names = nets.split(",")
    if kind == "Corner_Spacing" and len(names) == 2:
        markers.append((layer, box, names))
    elif kind == "Metal_Spacing" and len(names) == 1 and names[0] in routed and box[0] < box[2] and box[1] < box[3]:
        fills.append((layer, box, names[0]))
    elif kind in ("Lef58EolKeepOut", "Lef58SpacingEndOfLine") and len(names) == 1 and names[0] in routed:
        covered.append((layer, box, names[0], line.strip()))
    else:
        others.append(line.strip())
for layer, box, name, text in covered:
    if not any(layer == f_layer and name == f_name and f_box[0] <= box[0] and box[2] <= f_box[2]
               and f_box[1] <= box[1] and box[3] <= f_box[3] for f_layer, f_box, f_name in fills):
        others.append(text)

wanted = {name for _, _, nets in markers for name in nets}
wanted |= {name.replace("[", "\\[").replace("]", "\\]") for name in wanted}
rects = def_rects(routed_def, wanted)

patches = {}
report = open(fixes_path, "w")
unfixed = 0
for text in others:
    print(f"unfixed {text}: no patch of this script mends this kind of marker", file=report)
    unfixed += 1
for layer, box, nets in markers:
    direction = block.getDb().getTech().findLayer(layer).getDirection()
    along = 0 if direction == "HORIZONTAL" else 1
    best = None
    for mine in nets:
        if mine not in routed:
            continue
        for other in nets:
            if other == mine:
                continue
            for r in shapes(find_net(mine), layer, rects):
                for h in shapes(find_net(other), layer, rects):
                    gap = gaps(r, h)
                    # Corner to corner: apart along the track, one track across
                    if gap[along] < 0 or gap[1 - along] < 0:
                        continue
                    # The gap box must be the marker's
                    gx1, gx2 = sorted((r[2], h[0]) if r[2] <= h[0] else (h[2], r[0]))
                    gy1, gy2 = sorted((r[3], h[1]) if r[3] <= h[1] else (h[3], r[1]))
                    if (gx1, gy1, gx2, gy2) != box:
                        continue
                    if best is None or gap[along] < best[0]:
                        best = (gap[along], mine, other, r, h)
    label = f"{layer} {' '.join(f'{v / dbu:.4f}' for v in box)} {','.join(nets)}"
    if best is None:
        print(f"unfixed {label}: no routed shape and held shape with the marker's gap", file=report)
        unfixed += 1
        continue
    gap, mine, other, r, h = best
    x1, y1, x2, y2 = r
    # Lengthen the routed shape along the track to 1 nm past the held
    # shape's near edge
    if along == 0:
        if h[0] >= r[2]:
            x2 = h[0] + 1
        else:
            x1 = h[2] - 1
    else:
        if h[1] >= r[3]:
            y2 = h[1] + 1
        else:
            y1 = h[3] - 1
    patch = (x1, y1, x2, y2)
    patches.setdefault(find_net(mine).getName(), []).append((layer, patch))
    print(f"patch {label}: {mine} {layer} ({x1} {y1}) ({x2} {y2}), "
          f"{gap} nm along the track to {other}", file=report)

for layer, box, name in fills:
    patches.setdefault(find_net(name).getName(), []).append((layer, box))
    print(f"fill {layer} {' '.join(f'{v / dbu:.4f}' for v in box)} {name}: gap of the net's own shapes",
          file=report)

# The patches go into the routed nets' entries of the DEF
out = open(out_def, "w")
net = None
in_nets = False
added = 0
with open(routed_def) as def_file:
    for line in def_file:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        if in_nets:
            words = line.split()
            if words and words[0] == "-":
                net = words[1]
            if net in patches and line.rstrip().endswith(";"):
                body = line.rstrip()[:-1].rstrip()
                extra = "".join(f"\n      NEW {layer} ( {x1} {y1} ) RECT ( 0 0 {x2 - x1} {y2 - y1} )"
                                for layer, (x1, y1, x2, y2) in patches.pop(net))
                added += extra.count("RECT")
                line = body + extra + " ;\n"
        out.write(line)
out.close()
if patches:
    sys.exit(f"eco corner fix: nets not found in the DEF: {sorted(patches)}")
print(f"eco corner fix: {added} patches ({len(fills)} gap fills), {unfixed} markers without one", file=report)
report.close()
print(open(fixes_path).read().splitlines()[-1])
