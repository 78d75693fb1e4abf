# ======================================================================
# handoff_check_gds.py    Stream of the block against its DEF
# ======================================================================
# The ASAP7 fakeram macros have no layout, so the stream holds them as
# empty cells and only their placements are checked.

import collections
import re
import sys

import klayout.db as db

gds_file, def_file = sys.argv[1:3]
failures = 0


def verdict(ok, text):
    global failures
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def sample(items):
    items = sorted(items)
    return f" ({len(items)}: {', '.join(items[:4])})" if items else ""


# Outline and components of the DEF
units = None
die = None
placed = collections.Counter()
section = None
with open(def_file) as design:
    for line in design:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = db.DBox(*(int(value) / units for value in match.groups()))
        match = re.match(r"(COMPONENTS|END COMPONENTS)\b", line)
        if match:
            section = "components" if match.group(1) == "COMPONENTS" else None
            continue
        match = re.match(r"\s*- \S+ (\S+)", line)
        if section == "components" and match:
            placed[match.group(1)] += 1
macros = {name for name in placed if name.startswith("fakeram")}
verdict(die is not None and sum(placed.values()) > 0,
        f"DEF outline {die}, {sum(placed.values())} components of {len(placed)} masters")

# Stream
layout = db.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
verdict(tops == ["tme"], f"one top cell: {', '.join(tops)}")
top = layout.cell("tme")
if top is not None and die is not None:
    box = top.dbbox()
    verdict(not box.empty() and box.inside(die.enlarged(0.001, 0.001)),
            f"layout {box} within the outline")

    streamed = collections.Counter()
    for inst in top.each_inst():
        streamed[inst.cell.name] += inst.size()
    differ = [f"{name} {placed[name]}/{streamed[name]}" for name in placed if streamed[name] != placed[name]]
    verdict(not differ, f"every DEF component streamed once, {sum(placed[name] for name in placed)} in all{sample(differ)}")

    empty = [name for name in placed if name not in macros and layout.cell(name) is not None
             and layout.cell(name).bbox().empty()]
    verdict(not empty, f"every cell but the {len(macros)} fakeram masters has a layout{sample(empty)}")

if failures:
    print(f"handoff_check_gds: {failures} failed")
    sys.exit(1)
print("handoff_check_gds: all passed")
