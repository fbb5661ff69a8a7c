import os
import re

from openroad import Design, Tech

env = os.environ
tech = Tech()
design = Design(tech)
design.readDb(env["DB"])
block = design.getBlock()
design.evalTclString(f"write_verilog {env['NETLIST']}")

# masters in use, with their signal pin count
masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    signals = sum(1 for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND"))
    masters[master.getName()] = (signals, int(master.isBlock()))
with open(env["MASTERS"], "w") as listing:
    for name, (signals, block_flag) in sorted(masters.items()):
        listing.write(f"{name} {signals} {block_flag}\n")

# scan pins of the macros and the ports that reach them through buffers
buffer_pattern = re.compile(r"^(BUF|HB\d)x")


def source_port(net, depth=0):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm.getName()
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isOutputSignal() and buffer_pattern.match(inst.getMaster().getName()) and depth < 8:
            for pin in inst.getITerms():
                if pin.isInputSignal() and pin.getNet() is not None:
                    return source_port(pin.getNet(), depth + 1)
    return "-"


def sink_ports(net, depth=0):
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and buffer_pattern.match(inst.getMaster().getName()) and depth < 8:
            for pin in inst.getITerms():
                if pin.isOutputSignal() and pin.getNet() is not None:
                    ports += sink_ports(pin.getNet(), depth + 1)
    return ports


# Each master named in STUBS gets a module with its ports and nothing inside,
# so its outputs float. Only chains that pass no such macro can be flushed.
stub_masters = env.get("STUBS", "").split()
with open(env["STUB_FILE"], "w") as stubs:
    for name in stub_masters:
        master = next((inst.getMaster() for inst in block.getInsts()
                       if inst.getMaster().getName() == name and inst.getMaster().isBlock()), None)
        if master is None:
            raise SystemExit(f"no macro of master {name} in {env['DB']}")
        ports = {}
        for mterm in master.getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            match = re.fullmatch(r"(\w+)(?:\[(\d+)\])?", mterm.getName())
            if match is None:
                raise SystemExit(f"unparsed pin {mterm.getName()} of {name}")
            base, bit = match.group(1), match.group(2)
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[mterm.getIoType()]
            bits = ports.setdefault(base, (direction, []))[1]
            if bit is not None:
                bits.append(int(bit))
        stubs.write(f"module {name} ({', '.join(ports)});\n")
        for base, (direction, bits) in ports.items():
            if bits and sorted(bits) != list(range(len(bits))):
                raise SystemExit(f"bus {base} of {name} does not run from 0 without gaps")
            width = f"[{len(bits) - 1}:0] " if bits else ""
            stubs.write(f"  {direction} {width}{base};\n")
        stubs.write("endmodule\n")

with open(env["LINKS"], "w") as links:
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if iterm.getNet() is None or not re.fullmatch(r"scan_(in|out)\[\d+\]", pin):
                continue
            if pin.startswith("scan_in"):
                ports = [source_port(iterm.getNet())]
            else:
                ports = sink_ports(iterm.getNet()) or ["-"]
            links.write(f"{inst.getName()} {inst.getMaster().getName()} {pin} {' '.join(ports)}\n")

# The chain registers named in REGISTERS, each with its master and its one
# output signal pin, which the bench samples to check the chain order.
if env.get("REGISTERS"):
    with open(env["REGISTERS"]) as listing, open(env["REGISTER_PINS"], "w") as pins:
        for name in listing.read().split():
            inst = block.findInst(name)
            if inst is None:
                pins.write(f"{name} - -\n")
                continue
            outputs = [iterm.getMTerm().getName() for iterm in inst.getITerms()
                       if iterm.isOutputSignal() and iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
            pins.write(f"{name} {inst.getMaster().getName()} {outputs[0] if len(outputs) == 1 else '-'}\n")
