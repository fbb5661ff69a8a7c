import json
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
step = env["SCAN_STEP"]
chains = int(env.get("SCAN_CHAINS", "2"))
first_port = int(env.get("SCAN_FIRST_PORT", "0"))

tech = Tech()
design = Design(tech)
design.readDb(env["INPUT"])
block = design.getBlock()
db = block.getDataBase()

flop_pattern = re.compile(r"^(DFFHQN|DFFHQ|SDFH)x(\d)_ASAP7_75t_(\w+)$")
scan_pattern = re.compile(r"^SDFHx\d_ASAP7_75t_\w+$")


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        raise SystemExit(f"scan: no port {name}")
    return bterm.getNet()


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit(f"scan: no cell {name} in the loaded LEF")
    return found


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def replace():
    # every register becomes an SDFH of its own Vt; only x1 and x2 are used
    scan_enable = port_net("scan_en")
    replaced = 0
    for inst in list(block.getInsts()):
        name = inst.getMaster().getName()
        if not inst.getMaster().isSequential() or inst.getMaster().isBlock() or name.startswith("ICG"):
            continue
        match = flop_pattern.match(name)
        if match is None:
            raise SystemExit(f"scan: {inst.getName()} is a {name}, which has no scan twin")
        kind, drive, vt = match.groups()
        if kind == "SDFH":
            continue
        target = master(f"SDFHx{1 if drive == '1' else 2}_ASAP7_75t_{vt}")
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()
                if iterm.getNet() is not None and not iterm.getSigType() in ("POWER", "GROUND")}

        # A flop with Q takes the inversion onto its D side: into the inverter
        # that drives D if nothing else reads it, else into a new one.
        if kind == "DFFHQ":
            d_net = nets["D"]
            source = driver_of(d_net)
            absorb = (source is not None and source.getInst().getMaster().getName().startswith("INV")
                      and d_net.getITermCount() == 2 and d_net.getBTermCount() == 0)
            if absorb:
                inverter = source.getInst()
                nets["D"] = inverter.findITerm("A").getNet()
                odb.dbInst_destroy(inverter)
                odb.dbNet_destroy(d_net)
            else:
                inverter = odb.dbInst_create(block, master(f"INVx1_ASAP7_75t_{vt}"), f"{inst.getName()}_d_inverter")
                nets["D"] = odb.dbNet_create(block, f"{inst.getName()}_d_inverted")
                inverter.findITerm("A").connect(d_net)
                inverter.findITerm("Y").connect(nets["D"])
            if "Q" in nets:
                nets["QN"] = nets.pop("Q")

        name = inst.getName()
        odb.dbInst_destroy(inst)
        scan_flop = odb.dbInst_create(block, target, name)
        for pin, net in nets.items():
            scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(scan_enable)
        replaced += 1
    print(f"scan: {replaced} registers replaced")


def chain_order(flops, middle, band):
    # up the half nearer the middle and back down the outer half, in serpentine bands
    def place(inst):
        x, y = inst.getLocation()
        return x, y

    xs = sorted(abs(place(inst)[0] - middle) for inst in flops)
    split = xs[len(xs) // 2] if xs else 0
    inner = [inst for inst in flops if abs(place(inst)[0] - middle) < split]
    outer = [inst for inst in flops if abs(place(inst)[0] - middle) >= split]

    def serpentine(group, upward):
        rows = {}
        for inst in group:
            rows.setdefault(place(inst)[1] // band, []).append(inst)
        ordered = []
        for count, row in enumerate(sorted(rows, reverse=not upward)):
            ordered += sorted(rows[row], key=lambda inst: place(inst)[0], reverse=bool(count % 2))
        return ordered

    return serpentine(inner, True) + serpentine(outer, False)


def stitch():
    flops = [inst for inst in block.getInsts() if scan_pattern.match(inst.getMaster().getName())]
    unscanned = [inst.getName() for inst in block.getInsts()
                 if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                 and not inst.getMaster().getName().startswith(("SDFH", "ICG"))]
    if unscanned:
        raise SystemExit(f"scan: registers without scan: {' '.join(unscanned[:10])}")

    # one region per chain, split west to east with counts within one
    flops.sort(key=lambda inst: (inst.getLocation()[0], inst.getName()))
    sizes = [len(flops) // chains + (index < len(flops) % chains) for index in range(chains)]
    starts = [sum(sizes[:index]) for index in range(chains)]
    regions = [flops[start:start + size] for start, size in zip(starts, sizes)]
    dbu = block.getDbUnitsPerMicron()
    band = int(float(env.get("SCAN_BAND_UM", "5")) * dbu)

    # A chain must not end on a synchronizer's first stage, which would then
    # drive scan_out straight from its unresolved output.
    last_banned = re.compile(env.get("SCAN_NOT_LAST", r"(?!)"))

    # At the top the output registers are clocked latest and the input
    # registers earliest, so each chain runs from the one to the other and
    # its shift paths gain hold time where they cross between clock roots.
    classes = [set(), set()]
    if env.get("SCAN_PORT_ORDER") == "1":
        sys.path.insert(0, os.path.join(env["FLOW_DIR"], "common"))
        from port_registers import port_registers
        inputs, outputs = port_registers(block)
        classes = [outputs, inputs]

    description = []
    for index, region in zip(range(first_port, first_port + chains), regions):
        middle = block.findBTerm(f"scan_in[{index}]").getBBox().xCenter()
        late = [inst for inst in region if inst.getName() in classes[0]]
        early = [inst for inst in region if inst.getName() in classes[1]]
        rest = [inst for inst in region if inst.getName() not in classes[0] | classes[1]]
        order = [inst for group in (late, rest, early) if group for inst in chain_order(group, middle, band)]
        if len(order) > 1 and last_banned.search(order[-1].getName()):
            order[-2], order[-1] = order[-1], order[-2]

        net = port_net(f"scan_in[{index}]")
        for inst in order:
            pin = inst.findITerm("SI")
            if pin.getNet() is not None:
                pin.disconnect()
            pin.connect(net)
            net = inst.findITerm("QN").getNet()
            if net is None:
                net = odb.dbNet_create(block, f"scan_chain_{index}_{inst.getName()}")
                inst.findITerm("QN").connect(net)

        # the port buffer that drove the tied-off output now takes the chain
        out_net = port_net(f"scan_out[{index}]")
        buffer = driver_of(out_net)
        if buffer is None or not buffer.getInst().getMaster().getName().startswith("BUF"):
            raise SystemExit(f"scan: scan_out[{index}] has no port buffer to take the chain")
        buffer_input = buffer.getInst().findITerm("A")
        tie_net = buffer_input.getNet()
        buffer_input.disconnect()
        buffer_input.connect(net)
        if tie_net is not None and tie_net.getITermCount() == 1:
            tie = tie_net.getITerms()[0].getInst()
            odb.dbInst_destroy(tie)
            odb.dbNet_destroy(tie_net)

        description.append({
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{index}]",
            "length": len(order),
            "inverting": len(order) % 2 == 1,
            "registers": [inst.getName() for inst in order],
        })
        print(f"scan: chain {index} holds {len(order)} registers")

    with open(env["CHAINS_JSON"], "w") as handle:
        json.dump(description, handle, indent=1)


if step == "replace":
    replace()
elif step == "stitch":
    stitch()
else:
    raise SystemExit(f"scan: unknown step {step}")

design.writeDb(env["OUTPUT"])
