import argparse
import json
import os
import re
import sys

try:
    from openroad import Design, Tech
except ImportError:
    sys.exit("hold_buffers: run under openroad -python")

GROUPS = ("out", "sram", "scan", "other")

parser = argparse.ArgumentParser(
    usage="openroad -python -exit flow/checks/hold_buffers.py --db DB [--json OUT.json] [--boxes OUT.tsv]",
    description="Count the buffers of hold repair in a routed database and group them by what they reach "
                "through buffers and inverters: output ports, SRAM pins, scan inputs alone, or other logic.")
parser.add_argument("--db", required=True, help="final database of the top")
parser.add_argument("--json", help="figures as JSON")
parser.add_argument("--boxes", help="die, macros and hold buffers as a TSV for hold_buffers_picture.py")
args = parser.parse_args()

if not os.path.isfile(args.db):
    sys.exit(f"hold_buffers: no database {args.db}")

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
if block is None:
    sys.exit(f"hold_buffers: {args.db} holds no block")

# the resizer names every buffer that repair_timing -hold inserts hold<number>, and no other cell
hold_name = re.compile(r"hold\d+")
buffer_pattern = re.compile(r"^(BUF|HB\d|INV|CKINVDC)x")
holds = [inst for inst in block.getInsts() if hold_name.fullmatch(inst.getName())]
if not holds:
    sys.exit(f"hold_buffers: no hold buffer in {args.db}, no instance is named hold<number>")


def is_hold(inst):
    return hold_name.fullmatch(inst.getName()) is not None


def output_net(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    if len(outputs) != 1 or outputs[0].getNet() is None:
        sys.exit(f"hold_buffers: cannot classify {inst.getName()} ({inst.getMaster().getName()}): "
                 f"{len(outputs)} output pins or an unconnected output")
    return outputs[0].getNet()


def input_driver(inst):
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    if len(inputs) != 1 or inputs[0].getNet() is None:
        sys.exit(f"hold_buffers: cannot classify {inst.getName()}: {len(inputs)} input pins or an unconnected input")
    drivers = [iterm.getInst() for iterm in inputs[0].getNet().getITerms() if iterm.isOutputSignal()]
    return drivers[0] if len(drivers) == 1 else None


# sinks through buffers and inverters
# Each net keeps the kinds of sink it reaches and the longest series of hold
# buffers that starts on it, so shared trees are walked once.
reached = {}
series = {}
walking = set()


def walk(net):
    name = net.getName()
    if name in reached:
        return
    if name in walking:
        sys.exit(f"hold_buffers: cannot classify the buffers on {name}: the buffer tree loops back on itself")
    walking.add(name)
    kinds = set()
    longest = 0
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("OUTPUT", "INOUT"):
            kinds.add("out" if bterm.getName().startswith("out_") else "other")
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if buffer_pattern.match(master.getName()):
            load = output_net(inst)
            walk(load)
            kinds |= reached[load.getName()]
            if is_hold(inst):
                longest = max(longest, 1 + series[load.getName()])
        elif master.getName() == "fakeregfile_64x64":
            kinds.add("sram")
        elif master.getName().startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            kinds.add("scan")
        else:
            kinds.add("other")
    walking.discard(name)
    reached[name] = kinds
    series[name] = longest


def group_of(kinds):
    if "out" in kinds:
        return "out"
    if "sram" in kinds:
        return "sram"
    if kinds == {"scan"}:
        return "scan"
    return "other"


# group of each hold buffer
counts = dict.fromkeys(GROUPS, 0)
deepest = dict.fromkeys(GROUPS, 0)
group = {}
for inst in holds:
    if not buffer_pattern.match(inst.getMaster().getName()):
        sys.exit(f"hold_buffers: cannot classify {inst.getName()}: its cell {inst.getMaster().getName()} is no buffer")
    if not inst.isPlaced():
        sys.exit(f"hold_buffers: cannot classify {inst.getName()}: it is not placed")
    net = output_net(inst)
    walk(net)
    kinds = reached[net.getName()]
    if not kinds:
        sys.exit(f"hold_buffers: cannot classify {inst.getName()}: its output {net.getName()} reaches no load")
    group[inst.getName()] = group_of(kinds)
    counts[group[inst.getName()]] += 1

# A chain starts at a hold buffer whose driver is no hold buffer and belongs
# to the group of that first buffer, which reaches every sink of the chain. A
# buffer of another step between two hold buffers ends a chain.
for inst in holds:
    driver = input_driver(inst)
    if driver is not None and is_hold(driver):
        continue
    name = inst.getName()
    deepest[group[name]] = max(deepest[group[name]], 1 + series[output_net(inst).getName()])

# placed cells as sign-off counts them
# Fillers, taps, decaps and end caps have no signal pin, and the macros are
# counted at their own level.
placed = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    if any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms()):
        placed += 1

total = len(holds)
print(f"{args.db}")
print(f"{'group':7s} {'buffers':>8s} {'share':>7s} {'deepest chain':>14s}")
for name in GROUPS:
    print(f"{name:7s} {counts[name]:8d} {100.0 * counts[name] / total:6.1f}% {deepest[name]:14d}")
print(f"{'total':7s} {total:8d} {100.0:6.1f}% {max(deepest.values()):14d}")
print(f"placed cells {placed}, of which {100.0 * total / placed:.1f}% are hold buffers")

if args.json:
    figures = {
        "database": os.path.abspath(args.db),
        "hold_buffers": total,
        "placed_cells": placed,
        "groups": {name: {"buffers": counts[name], "deepest_chain": deepest[name]} for name in GROUPS},
    }
    with open(args.json, "w") as output:
        json.dump(figures, output, indent=2)
        output.write("\n")

# boxes in microns
if args.boxes:
    scale = block.getDbUnitsPerMicron()
    with open(args.boxes, "w") as output:
        output.write("kind\tgroup\tname\tx0\ty0\tx1\ty1\n")
        corners = block.getDieAreaPolygon().getPoints()
        xs = [point.x() / scale for point in corners]
        ys = [point.y() / scale for point in corners]
        output.write(f"die\t-\t{block.getName()}\t{min(xs)}\t{min(ys)}\t{max(xs)}\t{max(ys)}\n")
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.isBlock():
                kind, label = "macro", master.getName()
            elif inst.getName() in group:
                kind, label = "hold", group[inst.getName()]
            else:
                continue
            box = inst.getBBox()
            name = inst.getName().replace("\\", "")
            output.write(f"{kind}\t{label}\t{name}\t{box.xMin() / scale}\t{box.yMin() / scale}\t"
                         f"{box.xMax() / scale}\t{box.yMax() / scale}\n")
