import re


def is_flop(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.findMTerm("CLK") is not None


def port_nets(block, pattern):
    return [bterm.getNet() for bterm in block.getBTerms()
            if re.fullmatch(pattern, bterm.getName()) and bterm.getNet() is not None]


def port_registers(block):
    # the flops behind the in_* ports, with the clock gates enabled from them,
    # and the flops ahead of the out_* ports
    inputs = set()
    seen = set()
    pending = port_nets(block, r"in_(valid|type|data\[\d+\])")
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getMaster().isBlock():
                continue
            if is_flop(inst):
                inputs.add(inst.getName())
            else:
                pending.extend(other.getNet() for other in inst.getITerms()
                               if other.isOutputSignal() and other.getNet() is not None)

    outputs = set()
    seen = set()
    pending = port_nets(block, r"out_(valid|type|data\[\d+\])")
    while pending:
        net = pending.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        driver = net.getFirstOutput()
        if driver is None or driver.getInst().getMaster().isBlock():
            continue
        if is_flop(driver.getInst()):
            outputs.add(driver.getInst().getName())
        else:
            pending.extend(other.getNet() for other in driver.getInst().getITerms()
                           if other.isInputSignal() and other.getNet() is not None)
    return inputs, outputs
