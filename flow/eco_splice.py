# ======================================================================
# eco_splice.py    Routed changed nets into the patched DEF
# ======================================================================
# Usage: eco_splice.py PATCHED.def CHANGED_ROUTED.def ROUTED_NETS.txt OUT.def
#
# The NETS section of the changed-net route holds only the routed nets,
# since every other net was special there. Their entries replace those
# of the patched DEF, unrouted for the changed nets and with their old
# wires for nets in the way of new pins; every other line is kept.

import sys

patched_path, routed_path, changed_path, out_path = sys.argv[1:5]


def net_entries(path):
    """Entries of the NETS section by name, and the lines around them"""
    head, entries, order, tail = [], {}, [], []
    section = "head"
    current = None
    with open(path) as def_file:
        for line in def_file:
            if section == "head":
                head.append(line)
                if line.startswith("NETS "):
                    section = "nets"
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    section = "tail"
                    tail.append(line)
                    continue
                if line.startswith("    - "):
                    current = line.split()[1].replace("\\", "")
                    order.append(current)
                    entries[current] = []
                if current is None:
                    sys.exit(f"eco_splice: unexpected line in NETS of {path}: {line.strip()}")
                entries[current].append(line)
                continue
            tail.append(line)
    if section != "tail":
        sys.exit(f"eco_splice: no complete NETS section in {path}")
    return head, entries, order, tail


changed = set(name.replace("\\", "") for name in open(changed_path).read().split())
head, entries, order, tail = net_entries(patched_path)
_, routed, routed_order, _ = net_entries(routed_path)

if set(routed_order) != changed:
    missing = sorted(changed - set(routed_order))[:10]
    extra = sorted(set(routed_order) - changed)[:10]
    sys.exit(f"eco_splice: routed nets differ from the changed list: missing {missing}, extra {extra}")

for name in routed_order:
    if name not in entries:
        sys.exit(f"eco_splice: {name} is not in {patched_path}")
    if not any("+ ROUTED" in line for line in routed[name]):
        sys.exit(f"eco_splice: {name} has no routing in {routed_path}")
    entries[name] = routed[name]

with open(out_path, "w") as out:
    out.writelines(head)
    for name in order:
        out.writelines(entries[name])
    out.writelines(tail)
print(f"eco_splice: {len(routed_order)} routed nets spliced into {len(order)}")
