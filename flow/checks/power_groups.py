import argparse
import csv
import os
import re
import sys

try:
    from openroad import Design, Tech
except ImportError:
    sys.exit("power_groups: run under openroad -python")

GROUPS = ("hold buffers", "clock tree", "other top cells", "tiles", "SRAMs")

parser = argparse.ArgumentParser(
    usage="openroad -python -exit flow/checks/power_groups.py --db DB --power INSTANCES.tsv",
    description="Workload power of a sign-off run, split into the top's hold buffers, its clock tree, its other "
                "cells, the tiles and the SRAMs.")
parser.add_argument("--db", required=True, help="final database of the top")
parser.add_argument("--power", required=True, help="power/instances.tsv of the top's sign-off run")
args = parser.parse_args()

for path in (args.db, args.power):
    if not os.path.isfile(path):
        sys.exit(f"power_groups: no file {path}")

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()

# clock tree: every cell that drives a clock net, clock gates included
# The power report names instances without the escapes of the database.
top_cells = set()
clock_cells = set()
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    top_cells.add(name)
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "CLOCK":
            clock_cells.add(name)
if not clock_cells:
    sys.exit(f"power_groups: no cell drives a clock net in {args.db}")

hold_name = re.compile(r"hold\d+")
totals = dict.fromkeys(GROUPS, 0.0)
counts = dict.fromkeys(GROUPS, 0)
with open(args.power) as handle:
    rows = csv.DictReader(handle, delimiter="\t")
    if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
        sys.exit(f"power_groups: {args.power} has no instance, cell and total_w columns")
    for row in rows:
        name = row["instance"]
        try:
            power = float(row["total_w"])
        except ValueError:
            sys.exit(f"power_groups: unparsed power in {args.power}: {row}")
        if row["cell"].startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        if row["cell"] == "ssbic_tile":
            group = "tiles"
        elif row["cell"].startswith("fakeregfile"):
            group = "SRAMs"
        elif name not in top_cells:
            sys.exit(f"power_groups: {name} of {args.power} is not in {args.db}")
        elif hold_name.fullmatch(name):
            group = "hold buffers"
        elif name in clock_cells:
            group = "clock tree"
        else:
            group = "other top cells"
        totals[group] += power
        counts[group] += 1
if counts["tiles"] != 16 or not counts["hold buffers"]:
    sys.exit(f"power_groups: {counts['tiles']} tiles and {counts['hold buffers']} hold buffers in {args.power}")

print(args.power)
print(f"{'group':16s} {'cells':>8s} {'mW':>10s}")
for group in GROUPS:
    print(f"{group:16s} {counts[group]:8d} {1e3 * totals[group]:10.3f}")
print(f"{'total':16s} {sum(counts.values()):8d} {1e3 * sum(totals.values()):10.3f}")
print("The tiles' power comes from their own sign-off runs and is not in this report.")
