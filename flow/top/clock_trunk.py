import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.join(os.environ["FLOW_DIR"], "common"))
from port_registers import port_registers  # noqa: E402

env = os.environ

tech = Tech()
design = Design(tech)
design.readDb(env["INPUT"])
block = design.getBlock()
db = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def fail(message):
    print(f"clock trunk: {message}", file=sys.stderr)
    sys.exit(1)


def master(name):
    found = db.findMaster(name)
    if found is None:
        fail(f"no cell {name} in the loaded LEF")
    return found


# tiles by column, memories and the spine
tiles = {}
memories = []
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if name == "ssbic_tile":
        match = re.fullmatch(r"g_tile\[(\d+)\][./]u_tile", inst.getName().replace("\\", ""))
        position = int(match.group(1))
        column = position if position < 8 else 15 - position
        tiles.setdefault(column, []).append(inst)
    elif name == "fakeregfile_64x64":
        memories.append(inst)
if sorted(tiles) != list(range(8)) or any(len(pair) != 2 for pair in tiles.values()):
    fail("expected a north and a south tile in each of eight columns")

spine_bottom = max(inst.getBBox().yMax() for pair in tiles.values() for inst in pair if inst.getOrient() == "MX")
spine_top = min(inst.getBBox().yMin() for pair in tiles.values() for inst in pair if inst.getOrient() == "R0")
spine_middle = (spine_bottom + spine_top) // 2
column_x = [sum((inst.getBBox().xMin() + inst.getBBox().xMax()) // 2 for inst in tiles[column]) // 2 for column in range(8)]

clock_port = block.findBTerm("clk")
clock_net = clock_port.getNet()
pin_box = clock_port.getBBox()


def clear_of_memories(x, y, width):
    # a point over a memory or its halo moves to the free rows just below it
    for memory in memories:
        box = memory.getBBox()
        halo = memory.getHalo()
        low = box.yMin() - halo.yMin()
        if box.xMin() - halo.xMin() - width < x < box.xMax() + halo.xMax() + width and low < y < box.yMax() + halo.yMax():
            return x, low - to_dbu(1.0)
    return x, y


buffer_master = master(env["TRUNK_BUFFER"])
tap_master = master(env["TAP_BUFFER"])
made = []


def add_buffer(name, x, y, source, cell=buffer_master):
    half_width = cell.getWidth() // 2
    x, y = clear_of_memories(x, y, half_width)
    inst = odb.dbInst_create(block, cell, name)
    inst.setLocation(x - half_width, y - cell.getHeight() // 2)
    inst.setPlacementStatus("PLACED")
    inst.findITerm("A").connect(source)
    output = odb.dbNet_create(block, f"{name}_clk")
    output.setSigType("CLOCK")
    inst.findITerm("Y").connect(output)
    made.append(inst)
    return output


# The front end and the demapper are clocked 590 ps after the pin, later
# than the top's mean, so the port registers get branches of their own, which
# the delay matching can hold later than the rest of the column.
input_registers, output_registers = port_registers(block)
if not input_registers or not output_registers:
    fail(f"{len(input_registers)} input and {len(output_registers)} output registers found")

# loads of the pin, taken off before the trunk is built
sinks = [iterm for iterm in clock_net.getITerms() if iterm.isInputSignal()]
for iterm in sinks:
    iterm.disconnect()

# The whole block is clocked later by a delay at the pin, so that the output
# registers can sit near the demapper's clock without leaving the window.
start_x = pin_box.xMax() + to_dbu(2.0)
delay_master = master(env["TRUNK_DELAY_BUFFER"])
net = clock_net
for index in range(int(env["TRUNK_DELAY_COUNT"])):
    net = add_buffer(f"clk_delay_trunk_{index}", start_x, pin_box.yCenter(), net, delay_master)

# trunk from the pin to the middle of the spine, one buffer every step
middle_x = (column_x[3] + column_x[4]) // 2
step = to_dbu(float(env["TRUNK_STEP_UM"]))
count = max(1, -(-(middle_x - start_x) // step))
for index in range(count):
    x = start_x + (middle_x - start_x) * index // count
    y = pin_box.yCenter() + (spine_middle - pin_box.yCenter()) * index // count
    net = add_buffer(f"clk_trunk_{index}", x, y, net)
net = add_buffer("clk_root", middle_x, spine_middle, net)

# Fishbone: the root feeds the middle of each half, and each half drives the
# four column taps of its half along the spine. The halves are mirror images,
# so the taps differ only by the wire between the inner and outer columns.
halves = [add_buffer(f"clk_half_{side}", (column_x[4 * side + 1] + column_x[4 * side + 2]) // 2, spine_middle, net)
          for side in range(2)]
taps = [add_buffer(f"clk_tap_{column}", column_x[column], spine_middle, halves[column // 4], tap_master)
        for column in range(8)]

# Each tap drives its two tiles and a register root. The register roots'
# nets are where the tree builder makes the top's local trees.
register_nets = []
for column in range(8):
    register_nets.append(add_buffer(f"clk_registers_{column}", column_x[column], spine_middle + to_dbu(3.0), taps[column]))

# port registers by column, each group on a root of its own beside the
# register root
port_columns = {"inputs": set(), "outputs": set()}
for iterm in sinks:
    inst = iterm.getInst()
    x = (inst.getBBox().xMin() + inst.getBBox().xMax()) // 2
    column = min(range(8), key=lambda c: abs(column_x[c] - x))
    if inst.getName() in input_registers:
        port_columns["inputs"].add(column)
    elif inst.getName() in output_registers:
        port_columns["outputs"].add(column)
port_roots = {(side, column): add_buffer(f"clk_{side}_{column}", column_x[column],
                                         spine_middle - to_dbu(3.0 if side == "outputs" else 6.0), taps[column])
              for side, columns in port_columns.items() for column in sorted(columns)}

# Each memory takes a root of its own on its half of the fishbone, beside its
# clock pins, which clocks it ahead of the registers that write it by more
# than its 50 ps hold time. On the column tap, run top-9 left 102 hold
# buffers on the write data of the memory with the smallest lead.
memory_roots = {}
for index, memory in enumerate(sorted(memories, key=lambda inst: inst.getName())):
    pins = [iterm for iterm in sinks if iterm.getInst() == memory]
    if not pins:
        fail(f"{memory.getName()} has no clock pin on clk")
    box = pins[0].getBBox()
    x = (box.xMin() + box.xMax()) // 2
    column = min(range(8), key=lambda c: abs(column_x[c] - x))
    west = memory.getBBox().xMin() - memory.getHalo().xMin() - buffer_master.getWidth() - to_dbu(1.0)
    memory_roots[memory.getName()] = add_buffer(f"clk_memory_{index}", west, box.yCenter(), halves[column // 4])

moved = {"tile": 0, "register": 0, "memory": 0, "inputs": 0, "outputs": 0}
for iterm in sinks:
    inst = iterm.getInst()
    x = (inst.getBBox().xMin() + inst.getBBox().xMax()) // 2
    column = min(range(8), key=lambda c: abs(column_x[c] - x))
    if inst.getMaster().getName() == "ssbic_tile":
        column = next(c for c, pair in tiles.items() if inst in pair)
        iterm.connect(taps[column])
        moved["tile"] += 1
    elif inst.getMaster().isBlock():
        iterm.connect(memory_roots[inst.getName()])
        moved["memory"] += 1
    elif inst.getName() in input_registers:
        iterm.connect(port_roots["inputs", column])
        moved["inputs"] += 1
    elif inst.getName() in output_registers:
        iterm.connect(port_roots["outputs", column])
        moved["outputs"] += 1
    else:
        iterm.connect(register_nets[column])
        moved["register"] += 1

if moved["tile"] != 16:
    fail(f"{moved['tile']} tile clock pins found")
print(f"clock trunk: {len(made)} buffers, {moved['tile']} tile pins on the taps, "
      f"{moved['register']} register and gate pins on the register roots, {moved['memory']} memory pins on their own roots, "
      f"{moved['inputs']} input and {moved['outputs']} output register pins on {len(port_roots)} port roots")
for inst in made:
    x, y = inst.getLocation()
    print(f"  {inst.getName():20s} at {um(x):8.3f} {um(y):8.3f}")

# The trunk and fishbone spans run 75 to 200 um. Their nets take 0.16 um
# wires on the trunk layers, a fifth of the resistance per um of a minimum
# wire. The kit allows only the widths of the layers' width table, odd
# multiples of the 0.032 um minimum, so twice the minimum width breaks M6.W.3
# and M7.W.3. The rule gives no spacing, so the layers' table sets it (0.072
# um beside a wide wire): with a spacing in a wide rule, the global router
# stops on its own edge count (GRT-0228, an underflow).
first_layer, last_layer = env["TRUNK_LAYERS"].split("-")
design.evalTclString(f"create_ndr -name clock_trunk -width {{{first_layer}:{last_layer} 0.16}}")
trunk_nets = [inst.findITerm("Y").getNet() for inst in made
              if not inst.getName().startswith(("clk_delay_trunk_", "clk_tap_", "clk_registers_", "clk_inputs_",
                                                "clk_outputs_", "clk_memory_"))]
for net in trunk_nets:
    design.evalTclString(f"assign_ndr -ndr clock_trunk -net {net.getName()}")
print("clock trunk: 0.16 um wires on " + ", ".join(net.getName() for net in trunk_nets))

# legal sites for the new buffers, which then stay put
design.evalTclString("set_placement_padding -global -left 1 -right 1")
design.evalTclString("detailed_placement")
for inst in made:
    inst.setPlacementStatus("FIRM")

design.writeDb(env["OUTPUT"])
