#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
EXTRA_CYCLES = 256
# Each chain register is sampled in this many consecutive cycles once every
# chain is full. The change of its value from one cycle to the next does not
# depend on the inversions ahead of it, and must be that of the pattern
# entering as many cycles earlier as the register's place in the chain.
ORDER_SAMPLES = 64
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*);\s*$")
CHAIN_PORT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log_path, timeout, environment=None):
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} ran past {timeout} s, see {log_path}")
    return result.returncode


def write_netlist(database, build, name, stubs=(), registers=()):
    netlist = build / f"{name}.v"
    masters = build / f"{name}_masters.txt"
    links = build / f"{name}_links.txt"
    stub_file = build / f"{name}_stubs.v"
    register_file = build / f"{name}_registers.txt"
    register_pins = build / f"{name}_register_pins.txt"
    log_path = build / f"{name}_netlist.log"
    register_file.write_text("".join(f"{register}\n" for register in registers))
    register_pins.unlink(missing_ok=True)
    environment = dict(os.environ, DB=str(database), NETLIST=str(netlist), MASTERS=str(masters), LINKS=str(links),
                       STUBS=" ".join(stubs), STUB_FILE=str(stub_file), REGISTERS=str(register_file),
                       REGISTER_PINS=str(register_pins))
    code = run(["openroad", "-no_splash", "-python", "-exit", "-threads", "2",
                str(ROOT / "tests/scan_shift/netlist.py")], log_path, 600, environment)
    if code != 0 or not all(path.is_file() for path in (netlist, masters, links, stub_file, register_pins)):
        fail(f"openroad could not write the netlist of {database}, see {log_path}")

    # each chain register with the one output pin that the bench samples
    pins = {}
    for line in register_pins.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            fail(f"unparsed line in {register_pins}: {line}")
        if fields[1] == "-":
            fail(f"the chain register {fields[0]} is not in {database}")
        if fields[2] == "-":
            fail(f"the chain register {fields[0]} ({fields[1]}) has no single output pin")
        pins[fields[0]] = fields[2]
    if sorted(pins) != sorted(set(registers)):
        fail(f"{register_pins} lists {len(pins)} of {len(set(registers))} chain registers")

    cells = {}
    for line in masters.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or fields[2] not in ("0", "1"):
            fail(f"unparsed line in {masters}: {line}")
        cells[fields[0]] = (int(fields[1]), fields[2] == "1")

    # macro scan pins, each with its master and the one top port it reaches
    ports = {}
    for line in links.read_text().splitlines():
        fields = line.split()
        if len(fields) < 4 or CHAIN_PORT.match(fields[2]) is None:
            fail(f"unparsed line in {links}: {line}")
        ports[(fields[0], fields[2])] = (fields[1], fields[3] if len(fields) == 4 and fields[3] != "-" else None)
    return netlist, cells, ports, stub_file, pins


def verilog_name(name):
    # the escaped identifier that write_verilog gives an instance
    return "\\" + name.replace("\\", "") + " "


def register_refs(registers, pins, instance=None):
    scope = f"dut.{verilog_name(instance)}." if instance is not None else "dut."
    return [f"{scope}{verilog_name(register)}.{pins[register]}" for register in registers]


def module_name(netlist):
    match = re.search(r"^module (\w+)", netlist.read_text(), flags=re.M)
    if match is None:
        fail(f"no module in {netlist}")
    return match.group(1)


def cell_models(cells, build):
    # The kit ships Verilog for its RVT cells only, so each flavor in use gets
    # a renamed copy. Flop outputs get a 0.1 ns delay to avoid races between
    # clock branches, because the models carry no timing.
    kit = pathlib.Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"no RVT cell models in {kit}")

    flavors = set()
    empty = []
    for name, (signals, block) in sorted(cells.items()):
        if block:
            continue
        if signals == 0:
            empty.append(name)
            continue
        match = KIT_CELL.match(name)
        if match is None:
            fail(f"no model for the cell {name}")
        flavors.add(match.group(1))

    models = []
    for flavor in sorted(flavors):
        for source in sources:
            text = source.read_text()
            text, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", text)
            if "SEQ" in source.name and delayed == 0:
                fail(f"no flop output found in {source}")
            target = build / source.name.replace("_RVT_", f"_{flavor}VT_")
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            models.append(target)

    # cells without signal pins: taps, fillers, decaps
    physical = build / "physical_cells.v"
    physical.write_text("".join(f"module {name};\nendmodule\n" for name in empty))
    models.append(physical)
    return models


def read_ports(netlist, top):
    ports = {}
    inside = False
    for line in netlist.read_text().splitlines():
        if line.startswith(f"module {top} "):
            inside = True
            continue
        if not inside:
            continue
        if re.match(r"^\s*(input|output|inout)\b", line):
            match = PORT_LINE.match(line)
            if match is None:
                fail(f"unparsed port line in {netlist}: {line.strip()}")
            direction, high, low, name = match.groups()
            width = int(high) - int(low) + 1 if high is not None else 0
            if high is not None and int(low) != 0:
                fail(f"port {name} does not start at bit 0")
            ports[name] = (direction, width)
        elif re.match(r"^\s*(wire|assign|endmodule)\b|^\s*\S+\s+\S+\s*\(", line):
            break
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            fail(f"the netlist has no port {name}")
    return ports


def read_chains(path):
    try:
        chains = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(chains, list) or not chains:
        fail(f"{path} holds no chain list")

    parsed = {}
    for entry in chains:
        try:
            start = CHAIN_PORT.match(entry["scan_in"])
            end = CHAIN_PORT.match(entry["scan_out"])
            length = int(entry["length"])
            inverting = entry["inverting"]
        except (KeyError, TypeError, ValueError):
            fail(f"unparsed chain in {path}: {entry}")
        if start is None or end is None or start.group(1) != "scan_in" or end.group(1) != "scan_out":
            fail(f"unparsed chain ports in {path}: {entry['scan_in']} {entry['scan_out']}")
        if length < 1 or not isinstance(inverting, bool):
            fail(f"bad length or inversion in {path}: {entry}")
        registers = entry.get("registers")
        if not isinstance(registers, list) or not all(isinstance(name, str) and name for name in registers):
            fail(f"{entry['scan_in']}: {path} lists no chain registers, so their order cannot be checked")
        if len(registers) != length:
            fail(f"{entry['scan_in']}: {len(registers)} registers listed for a length of {length}")
        if int(start.group(2)) in parsed:
            fail(f"{path} gives {entry['scan_in']} twice")
        parsed[int(start.group(2))] = (int(end.group(2)), length, inverting, "", registers)
    listed = [name for chain in parsed.values() for name in chain[4]]
    if len(set(listed)) != len(listed):
        fail(f"{path} lists a register in more than one place")
    return parsed


def chain_registers(chains):
    return [name for chain in chains.values() for name in chain[4]]


def macro_chains(chains, pins, links, macros, stubs):
    # A scan input that the top's own chains leave out may enter a macro and
    # leave it on a scan output, through buffers only. That chain is the
    # macro's own, as its description gives it, or is left out when the
    # macro is a stub. Each chain ends with the bench's references to its
    # registers, in chain order.
    composed = {index: (*chain[:4], register_refs(chain[4], pins)) for index, chain in chains.items()}
    stubbed = {}
    for (inst, pin), (master, port) in sorted(links.items()):
        start = CHAIN_PORT.match(port or "")
        if not pin.startswith("scan_in") or start is None or start.group(1) != "scan_in":
            continue
        index = int(start.group(2))
        if index in composed or index in stubbed:
            fail(f"scan_in[{index}] is described at the top or enters another macro, and also enters {inst}")
        if master in stubs:
            stubbed[index] = master
            continue
        inner = int(CHAIN_PORT.match(pin).group(2))
        if master not in macros or inner not in macros[master][0]:
            fail(f"scan_in[{index}] enters {inst} on {pin}, which no macro chain description gives")
        inner_end, length, inverting, _, registers = macros[master][0][inner]
        _, sink = links.get((inst, f"scan_out[{inner_end}]"), (master, None))
        end = CHAIN_PORT.match(sink or "")
        if end is None or end.group(1) != "scan_out":
            fail(f"scan_out[{inner_end}] of {inst} reaches no single scan_out port")
        name = inst.replace("\\", "")
        composed[index] = (int(end.group(2)), length, inverting, f" through {name}",
                           register_refs(registers, macros[master][1], inst))
    return composed, stubbed


def write_bench(path, top, ports, cycles, pattern_file, chains, first_sample):
    width = max(ports["scan_in"][1], 1)
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name, (direction, bits) in ports.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {f'[{bits - 1}:0] ' if bits else ''}{name};")
    lines += [
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "",
        f"  {top} dut (",
        ",\n".join(f"    .{name}({name})" for name in ports),
        "  );",
        "",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
    ]
    for name, (direction, bits) in ports.items():
        if direction == "input" and name not in ("clk", "scan_en", "scan_in"):
            lines.append(f"    {name} = 'bx;")
    lines += [
        "    clk = 1'b0;",
        "    scan_en = 1'b1;",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #4 $display(\"SHIFT %0d %b\", cycle, scan_out);",
        f"      if (cycle >= {first_sample} && cycle <= {first_sample + ORDER_SAMPLES}) begin",
        *(f"        $display(\"ORDER {chain[0]} %0d %b\", cycle, {{{', '.join(chain[5])}}});" for chain in chains),
        "      end",
        "      #1 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(
        usage="python3 tests/scan_shift/run.py --db DB --chains JSON [--macro DB JSON] [--model FILE] [--stub MASTER] "
              "[--build DIR]",
        description="Shift a random pattern through every scan chain of a placed or routed database, simulated "
                    "with the kit's cell models, and check that each scan_out returns it after exactly the "
                    "chain length with the recorded inversion, and that each register of the chain description "
                    "holds the pattern at its place in the chain.")
    parser.add_argument("--db", required=True, help="placed or routed database")
    parser.add_argument("--chains", required=True, help="chain description written by the stitch step")
    parser.add_argument("--macro", nargs=2, action="append", default=[], metavar=("DB", "JSON"),
                        help="database and chain description of a hardened macro, simulated as its netlist")
    parser.add_argument("--model", action="append", default=[], help="Verilog model of another macro")
    parser.add_argument("--stub", action="append", default=[], metavar="MASTER",
                        help="macro master simulated as an empty module; chains through it are left out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--time-limit", type=int, default=3600, help="seconds for each of compile and simulation")
    parser.add_argument("--build", help="work folder, by default under build/checks/scan_shift")
    args = parser.parse_args()

    database = ROOT / args.db
    chains_path = ROOT / args.chains
    for path in [database, chains_path, *(ROOT / model for model in args.model),
                 *(ROOT / path for macro in args.macro for path in macro)]:
        if not path.is_file():
            fail(f"no file {path}")
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"no {tool} on the path")
    build = ROOT / (args.build or f"build/checks/scan_shift/{database.parent.name}_{database.stem}")
    build.mkdir(parents=True, exist_ok=True)

    # chain descriptions, netlists and cell models
    top_chains = read_chains(chains_path)
    netlist, cells, links, stub_file, pins = write_netlist(database, build, "netlist", args.stub,
                                                           chain_registers(top_chains))
    top = module_name(netlist)
    ports = read_ports(netlist, top)
    netlists = [netlist, stub_file]
    macro_masters = {}
    for index, (macro_database, macro_chains_path) in enumerate(args.macro):
        inner_chains = read_chains(ROOT / macro_chains_path)
        macro_netlist, macro_cells, _, _, macro_pins = write_netlist(ROOT / macro_database, build, f"macro_{index}",
                                                                     registers=chain_registers(inner_chains))
        cells.update(macro_cells)
        netlists.append(macro_netlist)
        macro_masters[module_name(macro_netlist)] = (inner_chains, macro_pins)
    models = cell_models(cells, build)

    overlap = set(args.stub) & set(macro_masters)
    if overlap:
        fail(f"{sorted(overlap)[0]} is given both as a stub and as a macro netlist")
    chains, stubbed = macro_chains(top_chains, pins, links, macro_masters, set(args.stub))
    width = max(ports["scan_in"][1], 1)
    if sorted([*chains, *stubbed]) != list(range(width)):
        fail(f"chains are given for scan_in bits {sorted(chains)} and stubs take {sorted(stubbed)}, "
             f"but {top} has {width}")
    if not chains:
        fail("every chain enters a stub, so none is simulated")
    chains = [(start, *chains[start]) for start in sorted(chains)]

    # pattern and bench
    longest = max(chain[2] for chain in chains)
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(args.seed)
    pattern = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    pattern_file = build / "pattern.mem"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))
    bench = build / "scan_shift_tb.v"
    first_sample = longest
    write_bench(bench, top, ports, cycles, pattern_file, chains, first_sample)

    image = build / "scan_shift.vvp"
    compile_log = build / "compile.log"
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb", str(bench),
               *map(str, netlists), *(str(ROOT / model) for model in args.model), *map(str, models)]
    if run(command, compile_log, args.time_limit) != 0:
        print("\n".join(compile_log.read_text().splitlines()[-20:]))
        fail(f"Icarus could not compile the netlist, see {compile_log}")

    run_log = build / "run.log"
    if run(["vvp", "-n", str(image)], run_log, args.time_limit) != 0:
        fail(f"vvp stopped with an error, see {run_log}")

    # scan_out against scan_in, chain by chain
    observed = {}
    samples = {}
    done = False
    for line in run_log.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["SHIFT"] and len(fields) == 3 and fields[1].isdigit():
            observed[int(fields[1])] = fields[2][::-1]
        elif fields[:1] == ["ORDER"] and len(fields) == 4 and fields[1].isdigit() and fields[2].isdigit():
            samples[(int(fields[1]), int(fields[2]))] = fields[3]
        elif line.strip() == "SHIFT DONE":
            done = True
    if not done or len(observed) != cycles:
        fail(f"the simulation gave {len(observed)} of {cycles} cycles, see {run_log}")
    sampled = range(first_sample, first_sample + ORDER_SAMPLES + 1)
    for start, _, length, _, _, _ in chains:
        for cycle in sampled:
            if len(samples.get((start, cycle), "")) != length:
                fail(f"the simulation gave no sample of the {length} registers of scan_in[{start}] in cycle "
                     f"{cycle}, see {run_log}")

    out_width = max(ports["scan_out"][1], 1)
    failures = 0
    for start, end, length, inverting, note, refs in chains:
        if end >= out_width:
            fail(f"scan_out[{end}] is not a port of {top}")
        wrong = [cycle for cycle in range(length, cycles)
                 if observed[cycle][end] != str(pattern[cycle - length][start] ^ int(inverting))]
        state = "inverting" if inverting else "not inverting"
        if wrong:
            failures += 1
            print(f"scan_in[{start}] to scan_out[{end}]{note}: {length} registers, {state}: "
                  f"{len(wrong)} of {cycles - length} bits wrong, first in cycle {wrong[0]}")
        else:
            print(f"scan_in[{start}] to scan_out[{end}]{note}: {length} registers, {state}: "
                  f"{cycles - length} bits returned")

        # In cycle c the register at place k holds the bit that entered in
        # cycle c - 1 - k, inverted or not by the cells ahead of it.
        misplaced = []
        for place, ref in enumerate(refs):
            for cycle in sampled[:-1]:
                now, later = samples[(start, cycle)][place], samples[(start, cycle + 1)][place]
                expected = pattern[cycle - 1 - place][start] ^ pattern[cycle - place][start]
                if now not in "01" or later not in "01" or int(now) ^ int(later) != expected:
                    misplaced.append(ref)
                    break
        if misplaced:
            failures += 1
            print(f"scan_in[{start}]{note}: {len(misplaced)} of {length} registers do not hold the pattern at "
                  f"their place in the chain description, first {misplaced[0]}")
        else:
            print(f"scan_in[{start}]{note}: each of {length} registers holds the pattern at its place in the "
                  f"chain description, {ORDER_SAMPLES} cycles")

    for master in sorted(set(stubbed.values())):
        bits = sorted(index for index, name in stubbed.items() if name == master)
        print(f"{len(bits)} scan inputs enter {master} stubs and are left to its own run")

    if failures:
        fail(f"{failures} checks of {len(chains)} chains fail: a chain does not return the pattern, or its "
             f"registers are not in the described order")
    print(f"SCAN SHIFT PASS: {len(chains)} chains of {top}")


if __name__ == "__main__":
    main()
