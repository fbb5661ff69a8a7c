#!/usr/bin/env python3
import argparse
import bisect
import os
import pathlib
import re
import shutil
import subprocess
import sys

from flat_timing import sha256

HERE = pathlib.Path(__file__).resolve().parent
TIME_LIMIT = 1800
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
ARGS = None
FLAT_FIGURES = ("input_setup", "input_hold", "output_setup", "output_hold")

# The views and the routed design are timed by the same engine, and the
# hand-off netlist and SPEF must be those that the views were written from, so
# an arc can differ only by the five decimals of the Liberty and by the load
# table's interpolation.
ROUTED_TOLERANCE = 0.5

# Flat timing drives clk and the data ports through the SDC's driving cell,
# which the views leave out. Its slower edge made the top's clock tree about
# 6 ps later at SS on release build 3, and the flat report gives back only the
# clk pin's own share of that, so flat arrivals were up to 4 ps later than the
# views'. The limit allows 1% of the 590 ps insertion. A view written with the
# driving cell is caught by the routed comparison instead. The flat figures
# are read from a report to 0.1 ps.
FLAT_TOLERANCE = 6.0

# The typical view must lie between the two corners that flat timing checks.
BETWEEN_TOLERANCE = 0.5

OUTSIDE_FILE = re.compile(r"\b(source|read_sdc|include|open|exec|glob|load|file|at_mean_arrival|mean_clock_arrival)\b"
                          r"|env\(")

# findings listed for each comparison
SHOWN = 5


class CheckError(Exception):
    pass


def fail(message):
    print(f"views: {message}")
    print("VIEWS FAIL")
    sys.exit(1)


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"((?:[^"\\]|\\.)*)"|([A-Za-z0-9_.+\-\[\]!$]+)|([(){}:;,])', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.children = []

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]

    def name(self):
        return self.arguments[0] if self.arguments else ""


def liberty_tokens(path):
    text = path.read_text()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path} line {line}: unreadable text {text[position:position + 20]!r}")
        position = match.end()
        if match.group(1) is not None:
            tokens.append(("string", match.group(1)))
        elif match.group(2) is not None:
            tokens.append(("word", match.group(2)))
        elif match.group(3) is not None:
            tokens.append((match.group(3), match.group(3)))
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    position = 0

    def peek():
        if position >= len(tokens):
            raise CheckError(f"{path}: the file ends inside a group")
        return tokens[position][0]

    def take(expected=None):
        nonlocal position
        kind = peek()
        if expected is not None and kind != expected:
            raise CheckError(f"{path}: {expected} expected, found {tokens[position][1]!r}")
        position += 1
        return tokens[position - 1]

    def body(group):
        while True:
            kind, word = take()
            if kind == "}":
                return
            if kind != "word":
                raise CheckError(f"{path}: attribute or group expected, found {word!r}")
            if peek() == ":":
                take(":")
                group.attributes[word] = take()[1]
                # OpenSTA writes the cell's area without a semicolon
                if peek() == ";":
                    take(";")
                continue
            take("(")
            arguments = []
            while peek() != ")":
                token = take()
                if token[0] != ",":
                    arguments.append(token[1])
            take(")")
            if peek() == "{":
                take("{")
                child = Group(word, arguments)
                body(child)
                group.children.append(child)
            else:
                if peek() == ";":
                    take(";")
                group.attributes.setdefault(word, arguments)

    if take("word")[1] != "library":
        raise CheckError(f"{path}: no library group")
    take("(")
    library = Group("library", [take()[1]])
    take(")")
    take("{")
    body(library)
    if position != len(tokens):
        raise CheckError(f"{path}: text after the library group")
    return library


def numbers(values):
    return [float(value) for value in ",".join(values).replace(" ", "").split(",") if value]


def table_at(group, load):
    values = numbers(group.attributes["values"])
    if "index_1" not in group.attributes:
        if len(values) != 1:
            raise CheckError(f"a {group.kind} table without an index holds {len(values)} values")
        return values[0]
    index = numbers(group.attributes["index_1"])
    if len(index) != len(values) or len(index) < 2:
        raise CheckError(f"a {group.kind} table has {len(index)} indices and {len(values)} values")
    # linear between the two nearest points, extended beyond the ends
    upper = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    lower = upper - 1
    slope = (values[upper] - values[lower]) / (index[upper] - index[lower])
    return values[lower] + slope * (load - index[lower])


ARC_KINDS = {
    "setup_rising": ("setup", "rise_constraint", "fall_constraint"),
    "hold_rising": ("hold", "rise_constraint", "fall_constraint"),
    "rising_edge": ("clock_to_output", "cell_rise", "cell_fall"),
}


def liberty_view(path, design, corner, clock):
    library = parse_liberty(path)
    if library.name() != f"{design}_{corner}":
        raise CheckError(f"{path}: library {library.name()}, not {design}_{corner}")
    cells = library.groups("cell")
    if [cell.name() for cell in cells] != [design]:
        raise CheckError(f"{path}: cells {[cell.name() for cell in cells]}, not one {design}")
    bus_types = {group.name(): group for group in library.groups("type")}

    pins = {}
    directions = {}
    buses = {}
    for group in cells[0].children:
        if group.kind == "pin":
            members = [group]
        elif group.kind == "bus":
            members = group.groups("pin")
            bus_type = bus_types.get(group.attributes.get("bus_type"))
            if bus_type is None:
                raise CheckError(f"{path}: bus {group.name()} has no type")
            buses[group.name()] = (int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]),
                                   group.attributes.get("direction"))
        else:
            continue
        for pin in members:
            pins[pin.name()] = pin
            directions[pin.name()] = pin.attributes.get("direction", group.attributes.get("direction"))

    view = {"pins": directions, "buses": buses, "arcs": {}, "tables": {}, "loads": {}, "clock_tree": {}}
    for name, pin in pins.items():
        view["loads"][name] = float(pin.attributes.get("capacitance", "0"))
        for timing in pin.groups("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if name != clock:
                    raise CheckError(f"{path}: {kind} on {name}, not on the clock pin {clock}")
                for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    for group in timing.groups(table):
                        view["clock_tree"][(kind[:3], edge)] = table_at(group, 0.0)
                continue
            if kind not in ARC_KINDS:
                raise CheckError(f"{path}: pin {name} has a {kind} arc, which this check does not judge")
            if timing.attributes.get("related_pin") != clock:
                raise CheckError(f"{path}: pin {name} has an arc related to "
                                 f"{timing.attributes.get('related_pin')}, not to {clock}")
            label, rise_table, fall_table = ARC_KINDS[kind]
            for table, edge in ((rise_table, "rise"), (fall_table, "fall")):
                for group in timing.groups(table):
                    key = (name, label, edge)
                    if key in view["arcs"]:
                        raise CheckError(f"{path}: pin {name} has two {label} arcs for {edge}")
                    view["arcs"][key] = table_at(group, view["loads"][name])
                    view["tables"][key] = group
    return view


# LEF and netlist

def lef_pins(path, design):
    text = path.read_text()
    macro = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.M | re.S)
    if macro is None:
        raise CheckError(f"{path}: no MACRO {design}")
    pins = {}
    supplies = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+(\S+)\s*$", macro.group(1), re.M | re.S):
        name, body, end = match.groups()
        if end != name:
            raise CheckError(f"{path}: PIN {name} ends as {end}")
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)\s*;", body, re.M)
        if direction is None:
            raise CheckError(f"{path}: PIN {name} has no DIRECTION")
        if use is not None and use.group(1) in ("POWER", "GROUND"):
            supplies[name] = use.group(1).lower()
        else:
            pins[name] = direction.group(1).lower()
    return pins, supplies


def lef_buses(pins, failures):
    bits = {}
    for name in pins:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if match:
            bits.setdefault(match.group(1), set()).add(int(match.group(2)))
    shapes = {}
    for name, indices in bits.items():
        gaps = set(range(min(indices), max(indices) + 1)) - indices
        if gaps:
            failures.append(f"LEF bus {name} has no bit {min(gaps)}")
        shapes[name] = (max(indices), min(indices))
    return shapes


def netlist_ports(path, design):
    text = path.read_text()
    module = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        raise CheckError(f"{path}: no module {design}")
    listed = {name.strip() for name in module.group(1).split(",")}
    ports = {}
    buses = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)
    for direction, high, low, name in declaration.findall(module.group(2)):
        if not high:
            ports[name] = direction
            continue
        high, low = int(high), int(low)
        buses[name] = (high, low, direction)
        step = 1 if low >= high else -1
        for bit in range(high, low + step, step):
            ports[f"{name}[{bit}]"] = direction
    declared = {name.split("[")[0] for name in ports}
    if listed != declared:
        raise CheckError(f"{path}: the port list and the declarations differ in {sorted(listed ^ declared)[:5]}")
    return ports, buses


def compare_pins(label, reference, other, failures):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for title, names in (("missing", missing), ("extra", extra), ("with another direction", turned)):
        if names:
            failures.append(f"{label}: {len(names)} pins {title}, such as {names[0]}")


def check_pins(design, files, failures):
    lef, supplies = lef_pins(files["lef"], design)
    ports, buses = netlist_ports(files["netlist"], design)
    shapes = {name: shape[:2] for name, shape in buses.items()}
    compare_pins(f"{files['netlist'].name} against the LEF", lef, ports, failures)
    if lef_buses(lef, failures) != shapes:
        failures.append(f"{files['netlist'].name}: bus widths differ from the LEF")

    views = {}
    for corner in CORNERS:
        view = liberty_view(files[corner], design, corner, ARGS.clock)
        views[corner] = view
        label = files[corner].name
        signals = {name: direction for name, direction in view["pins"].items() if name not in supplies}
        compare_pins(f"{label} against the LEF", lef, signals, failures)
        if {name: shape[:2] for name, shape in view["buses"].items()} != shapes:
            failures.append(f"{label}: bus widths differ from the netlist")
        for name, (_, _, direction) in view["buses"].items():
            if name in buses and direction != buses[name][2]:
                failures.append(f"{label}: bus {name} is {direction}, not {buses[name][2]}")
        for name in set(view["pins"]) & set(supplies):
            if any(key[0] == name for key in view["arcs"]):
                failures.append(f"{label}: supply pin {name} has timing arcs")
    print(f"pins: {len(lef)} signal and {len(supplies)} supply pins in the LEF, {len(ports)} netlist ports, "
          f"{len(buses)} buses")
    return views


# OpenROAD sessions

def run_session(job, corner, sdc, log_name):
    log = ARGS.build / log_name
    environment = dict(
        os.environ,
        VIEWS_JOB=job,
        VIEWS_CORNER=corner,
        VIEWS_DESIGN=ARGS.design,
        VIEWS_LIBS=" ".join(str(lib) for lib in ARGS.libraries[corner]),
        VIEWS_LEFS=" ".join(str(lef) for lef in [ARGS.tech_lef, *ARGS.cell_lefs, *ARGS.macro_lefs]),
        VIEWS_NETLIST=str(ARGS.views / f"{ARGS.design}.v"),
        VIEWS_SPEF=str(ARGS.views / f"{ARGS.design}.spef"),
        VIEWS_SDC=str(sdc),
        VIEWS_BUILD=str(ARGS.build),
    )
    command = [ARGS.openroad, "-no_init", "-no_splash", "-exit", "-threads", str(ARGS.threads),
               "-log", str(log), str(HERE / "views.tcl")]
    try:
        result = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT, env=environment,
                                timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"the {job} session at {corner} ran past {TIME_LIMIT} s, see {log}")
    lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
    errors = [line for line in lines if re.match(r"\[ERROR|Error", line)]
    if result.returncode != 0 or errors or "VIEWS DONE" not in lines:
        raise CheckError(f"the {job} session at {corner} stopped "
                         f"({errors[0] if errors else 'exit ' + str(result.returncode)}), see {log}")
    return lines


def routed_timing(lines, log):
    arcs = {}
    early = {}
    latency = []
    for line in lines:
        if line.startswith(("VIEWS ARC ", "VIEWS EARLY ")):
            fields = line.split()
            if len(fields) != 6:
                raise CheckError(f"unparsed line in {log}: {line}")
            (arcs if fields[1] == "ARC" else early)[tuple(fields[2:5])] = float(fields[5])
        elif line.startswith("VIEWS LATENCY "):
            latency.append(line[len("VIEWS LATENCY "):])
    return arcs, early, clock_latency(latency, log)


def clock_latency(lines, log):
    # report_clock_latency: a section for each edge, with the min and the max
    # network latency in columns of their own
    found = {}
    edge = None
    for line in lines:
        heading = re.fullmatch(r"(rise|fall) -> (rise|fall)", line.strip())
        if heading:
            edge = heading.group(1) if heading.group(1) == heading.group(2) else None
            continue
        if edge is None or "network latency" not in line:
            continue
        match = re.match(r"^( *)(-?\d+\.\d+) +network latency ", line)
        if match is None:
            raise CheckError(f"unparsed latency line in {log}: {line}")
        side = "min" if len(match.group(1)) < 8 else "max"
        if (side, edge) in found:
            raise CheckError(f"{log} gives the {side} {edge} latency twice")
        found[(side, edge)] = float(match.group(2))
    if len(found) != 4:
        raise CheckError(f"{log} gives {len(found)} of the four clock latencies")
    return found


def compare_arcs(label, view, routed, failures):
    findings = []
    worst = 0.0
    keys = sorted(set(view) | set(routed))
    for key in keys:
        if key not in view or key not in routed:
            findings.append(f"{label}: {' '.join(key)} is missing from {'the view' if key not in view else 'routing'}")
            continue
        difference = view[key] - routed[key]
        worst = max(worst, abs(difference))
        if abs(difference) > ROUTED_TOLERANCE:
            findings.append(f"{label}: {' '.join(key)} is {view[key]:.1f} ps in the view and "
                            f"{routed[key]:.1f} ps routed")
    failures.extend(findings[:SHOWN])
    if len(findings) > SHOWN:
        failures.append(f"{label}: {len(findings) - SHOWN} more arcs differ or are missing")
    return len(keys), worst


def check_routed(design, files, views, failures):
    early_arrivals = {}
    for corner in CORNERS:
        log_name = f"routed_{corner}.log"
        arcs, early, latency = routed_timing(run_session("ports", corner, files["func"], log_name),
                                             ARGS.build / log_name)
        early_arrivals[corner] = early
        view = views[corner]
        count, worst = compare_arcs(f"{design}_{corner}", view["arcs"], arcs, failures)
        clock_count, clock_worst = compare_arcs(f"{design}_{corner} clock pin", view["clock_tree"], latency, failures)
        print(f"{corner}: {count} port arcs and {clock_count} clock arcs against the routed design, "
              f"largest difference {max(worst, clock_worst):.2f} ps (limit {ROUTED_TOLERANCE:g} ps)")
        later = [(view["arcs"][key] - value, key[0]) for key, value in early.items() if key in view["arcs"]]
        if not later:
            failures.append(f"{design}_{corner}: no early clock-to-output in the routed design")
            continue
        spread, port = max(later)
        print(f"{corner}: the view's clock-to-output is the late arrival, up to {spread:.1f} ps later than the "
              f"early one ({port}), so hold at the outputs reads that much optimistic through the view")
    return early_arrivals


def check_typical(design, views, failures):
    outside = []
    shared = [key for key in views["tt"]["arcs"]
              if key[1] == "clock_to_output" and key in views["ss"]["arcs"] and key in views["ff"]["arcs"]]
    for key in shared:
        low, value, high = (views[corner]["arcs"][key] for corner in ("ff", "tt", "ss"))
        if not low - BETWEEN_TOLERANCE <= value <= high + BETWEEN_TOLERANCE:
            outside.append(f"{design}_tt: {' '.join(key)} is {value:.1f} ps, outside the fast and slow views' "
                           f"{low:.1f} to {high:.1f} ps")
    failures.extend(outside[:SHOWN])
    if len(outside) > SHOWN:
        failures.append(f"{design}_tt: {len(outside) - SHOWN} more clock-to-output arcs outside")
    print(f"tt: {len(shared) - len(outside)} of {len(shared)} clock-to-output arcs between the fast and slow views")


# flat timing

FLAT_ROW = re.compile(r"^\s*(-?\d+\.\d)\s+(-?\d+\.\d)\s+(?:([v^])\s+)?(\S.*?)\s*$")


def flat_reports(path):
    lines = path.read_text(errors="replace").splitlines()
    if not any(re.fullmatch(r"FLAT TIMING \w+ DONE", line) for line in lines):
        raise CheckError(f"{path} is not a finished flat timing log")
    reports = {}
    current = None
    for line in lines:
        figure = re.match(r"^FIGURE (\w+) ", line)
        if figure:
            current = reports.setdefault(figure.group(1), [])
        elif current is not None:
            current.append(line)
    return reports


def report_sections(name, lines):
    # launch and data rows up to the arrival, then the capturing clock
    data, required = [], []
    section = data
    for line in lines:
        if line.strip().endswith("data arrival time") and section is data:
            section = required
            continue
        if line.strip().endswith("data required time"):
            break
        match = FLAT_ROW.match(line)
        if match:
            delay, time, edge, description = match.groups()
            section.append((float(delay), float(time), edge, description))
    if not data or not required:
        raise CheckError(f"flat {name}: no path report")
    return data, required


def report_row(name, rows, description):
    found = [row for row in rows if row[3] == description]
    if len(found) != 1:
        raise CheckError(f"flat {name}: {len(found)} rows '{description}' in the report, not one")
    return found[0]


def pin_row(name, rows, instance):
    found = [row for row in rows if row[3].startswith(instance + "/")]
    if not found:
        raise CheckError(f"flat {name}: no pin of {instance} in the report")
    return found[0]


def clock_arrival(name, rows, register):
    # from the edge, without the source latency and the clk pin's own driving cell
    edge = rows[0]
    if not re.fullmatch(rf"clock {re.escape(ARGS.clock)} \((rise|fall) edge\)", edge[3]):
        raise CheckError(f"flat {name}: the clock path starts at '{edge[3]}'")
    source = report_row(name, rows, "clock source latency")
    port = report_row(name, rows, f"{ARGS.clock} (in)")
    return register[1] - edge[1] - source[0] - port[0]


def flat_margin(name, lines, derates):
    """The view's arc that a flat figure binds, and its value at nominal delays."""
    points = {}
    for line in lines:
        match = re.match(r"^(Startpoint|Endpoint): (\S+)(.*)$", line)
        if match:
            points[match.group(1)] = (match.group(2), match.group(3))
    if set(points) != {"Startpoint", "Endpoint"}:
        raise CheckError(f"flat {name}: no start and end point")
    data, required = report_sections(name, lines)
    early, late = derates

    # The derates are taken back out, cells and wires alike.
    if name.startswith("input_"):
        (port, kind), (register, _) = points["Startpoint"], points["Endpoint"]
        if "input port" not in kind:
            raise CheckError(f"flat {name}: the path starts at {port}, not at an input port")
        port_row = report_row(name, data, f"{port} (in)")
        delay = pin_row(name, data, register)[1] - port_row[1]
        latency = clock_arrival(name, required, pin_row(name, required, register))
        if report_row(name, required, "clock reconvergence pessimism")[0] != 0.0:
            raise CheckError(f"flat {name}: clock reconvergence on a port path")
        edge = "rise" if port_row[2] == "^" else "fall"
        if name == "input_setup":
            setup = -report_row(name, required, "library setup time")[0]
            return (port, "setup", edge), delay / late - latency / early + setup
        hold = report_row(name, required, "library hold time")[0]
        return (port, "hold", edge), latency / late - delay / early + hold

    port, kind = points["Endpoint"]
    if "output port" not in kind:
        raise CheckError(f"flat {name}: the path ends at {port}, not at an output port")
    port_row = report_row(name, data, f"{port} (out)")
    arrival = clock_arrival(name, data, port_row) / (late if name == "output_setup" else early)
    return (port, "clock_to_output", "rise" if port_row[2] == "^" else "fall"), arrival


def sdc_settings(path):
    text = path.read_text()
    derates = {}
    for side, value, kind in re.findall(r"^set_timing_derate\s+-(early|late)\s+(\S+)\s+-(cell|net)_delay\s*$",
                                        text, re.M):
        derates.setdefault(side, {})[kind] = float(value)
    for side in ("early", "late"):
        if set(derates.get(side, {})) != {"cell", "net"} or len(set(derates[side].values())) != 1:
            raise CheckError(f"{path}: no single {side} derate for cells and wires alike")
    loads = set(re.findall(r"^set_load\s+(\S+)\s", text, re.M))
    if len(loads) != 1:
        raise CheckError(f"{path}: {len(loads)} output loads, not one")
    return (derates["early"]["cell"], derates["late"]["cell"]), float(loads.pop())


def check_flat_build():
    """The flat logs must come from a run on the database that the views were written from."""
    record = {}
    for line in ARGS.flat_inputs.read_text(errors="replace").splitlines():
        match = re.fullmatch(r"([0-9a-f]{64}) (\w+) (\S+)", line)
        if match is None:
            raise CheckError(f"unparsed line in {ARGS.flat_inputs}: {line}")
        record[match.group(2)] = match.group(1)
    for role, path in (("database", ARGS.database), ("slow_log", ARGS.flat_logs[0]), ("fast_log", ARGS.flat_logs[1])):
        if role not in record:
            raise CheckError(f"{ARGS.flat_inputs} names no {role}")
        if record[role] != sha256(path) and role == "database":
            raise CheckError(f"the flat timing run of {ARGS.flat_inputs} read another database than {path}")
        if record[role] != sha256(path):
            raise CheckError(f"{path} has changed since the flat timing run of {ARGS.flat_inputs}")
    print(f"flat timing run on {ARGS.database}")


def check_flat(design, files, views, early_arrivals, failures):
    derates, load = sdc_settings(files["func"])
    for corner, log in zip(("ss", "ff"), ARGS.flat_logs):
        reports = flat_reports(log)
        view = views[corner]
        for name in FLAT_FIGURES:
            if name not in reports:
                raise CheckError(f"{log} has no {name} figure")
            key, flat = flat_margin(name, reports[name], derates)
            if key not in view["tables"]:
                failures.append(f"{design}_{corner}: no {' '.join(key)} arc for flat {name}")
                continue
            # Flat timing loads the outputs as the SDC does. Hold takes the
            # routed early arrival, which the view lacks, moved to that load
            # along the view's own table.
            extra = load if key[1] == "clock_to_output" else 0.0
            value = table_at(view["tables"][key], view["loads"][key[0]] + extra)
            source = "view"
            if name == "output_hold":
                if key not in early_arrivals[corner]:
                    failures.append(f"{design}_{corner}: no early {' '.join(key)} for flat {name}")
                    continue
                value += early_arrivals[corner][key] - view["arcs"][key]
                source = "early"
            verdict = "pass" if abs(value - flat) <= FLAT_TOLERANCE else "FAIL"
            if verdict == "FAIL":
                failures.append(f"{design}_{corner}: {' '.join(key)} is {value:.1f} ps ({source}) and "
                                f"{flat:.1f} ps in flat {name}")
            print(f"{corner}: flat {name:12s} {' '.join(key):36s} {source} {value:7.1f}  flat {flat:7.1f}  "
                  f"limit {FLAT_TOLERANCE:g}  {verdict}")


# constraints

def sdc_session(lines):
    session = {"warnings": [], "files": [], "clocks": {}, "clocking": [], "unconstrained": set(), "reports": set()}
    inside = False
    category = None
    for line in lines:
        if line == "VIEWS SDC BEGIN":
            inside = True
        elif line == "VIEWS SDC END":
            inside = False
        elif line.startswith("VIEWS FILE "):
            session["files"].append(line[len("VIEWS FILE "):])
        elif inside and re.search(r"warning|error", line, re.I):
            session["warnings"].append(line)
        elif line.startswith("VIEWS CLOCK "):
            name, sources, propagated = line.split()[2:5]
            session["clocks"][name] = (int(sources), propagated == "1")
        elif line.startswith("VIEWS CLOCKING ") and line[len("VIEWS CLOCKING "):].strip():
            session["clocking"].append(line[len("VIEWS CLOCKING "):].strip())
        elif line.startswith("VIEWS UNCONSTRAINED "):
            text = line[len("VIEWS UNCONSTRAINED "):]
            heading = re.match(r"Warning: There (?:is|are) \d+ (.*?)\.$", text)
            if heading:
                category = re.sub(r"s\b", "", heading.group(1))
            elif text.strip():
                if category is None:
                    raise CheckError(f"unparsed check_setup line: {text}")
                session["unconstrained"].add((category, text.strip()))
        elif line.startswith("VIEWS REPORT "):
            session["reports"].add(line.split()[2])
    return session


def sdc_verdict(name, handoff, committed):
    findings = [f"{name}: {line}" for line in handoff["warnings"] + handoff["clocking"]]
    findings += [f"{name} reads {path}" for path in handoff["files"]]
    # The committed SDC sources signoff's helper, so an empty list there means
    # that the listing itself is broken.
    if not committed["files"]:
        findings.append(f"{name}: the committed SDC was seen to read no other file, so the listing is broken")
    if not handoff["clocks"]:
        findings.append(f"{name}: no clock")
    for clock, (sources, propagated) in handoff["clocks"].items():
        if not sources or not propagated:
            findings.append(f"{name}: clock {clock} has {sources} sources and is "
                            f"{'' if propagated else 'not '}propagated")
    for title, items in (("leaves unconstrained", handoff["unconstrained"] - committed["unconstrained"]),
                         ("constrains", committed["unconstrained"] - handoff["unconstrained"])):
        if items:
            category, item = sorted(items)[0]
            findings.append(f"{name} {title} {len(items)} items that the committed SDC does not, such as "
                            f"{item} ({category})")
    missing = sorted({"max", "min"} - handoff["reports"])
    if missing:
        findings.append(f"{name}: report_checks found no {' and no '.join(missing)} path")
    return findings


def check_constraints(design, files, failures):
    # Every SDC beside the views is handed off, so none may read a file or
    # call signoff's helper.
    for sdc in sorted(ARGS.views.glob("*.sdc")):
        for number, line in enumerate(sdc.read_text().splitlines(), 1):
            if not line.lstrip().startswith("#") and OUTSIDE_FILE.search(line):
                failures.append(f"{sdc.name} line {number} needs another file: {line.strip()}")

    # each mode with the slow views, then the committed SDC as sign-off reads it
    for mode in MODES:
        committed_sdc = ARGS.constraints / f"{design}.{mode}.sdc"
        if not committed_sdc.is_file():
            raise CheckError(f"no file {committed_sdc}")
        handoff = sdc_session(run_session("sdc", "ss", files[mode], f"sdc_{mode}.log"))
        committed = sdc_session(run_session("committed", "ss", committed_sdc, f"committed_{mode}.log"))
        findings = sdc_verdict(files[mode].name, handoff, committed)
        failures.extend(findings)
        print(f"{mode}: {files[mode].name} read alone with {len(handoff['clocks'])} clock, "
              f"{len(handoff['unconstrained'])} unconstrained items as with the committed SDC, "
              f"{len(findings)} findings")


def main():
    global ARGS
    parser = argparse.ArgumentParser(
        description="Checks a level's hand-off views against each other, its routed timing and flat timing.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", type=pathlib.Path, required=True)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--tech-lef", type=pathlib.Path, required=True)
    parser.add_argument("--cell-lefs", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--macro-lefs", type=pathlib.Path, nargs="*", default=[])
    parser.add_argument("--slow-libs", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--typical-libs", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--fast-libs", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--flat-logs", type=pathlib.Path, nargs=2, metavar=("SLOW", "FAST"))
    parser.add_argument("--flat-inputs", type=pathlib.Path,
                        help="the flat timing run's record of what it read, with --flat-logs")
    parser.add_argument("--database", type=pathlib.Path,
                        help="the routed database that the views were written from, with --flat-logs")
    parser.add_argument("--constraints", type=pathlib.Path, default=HERE.parents[1] / "constraints")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    ARGS = parser.parse_args()
    if ARGS.flat_logs and (ARGS.flat_inputs is None or ARGS.database is None):
        fail("--flat-logs needs --flat-inputs and --database")
    ARGS.libraries = {"ss": ARGS.slow_libs, "tt": ARGS.typical_libs, "ff": ARGS.fast_libs}

    design = ARGS.design
    files = {
        "lef": ARGS.views / f"{design}.lef",
        "netlist": ARGS.views / f"{design}.v",
        "spef": ARGS.views / f"{design}.spef",
        **{corner: ARGS.views / f"{design}_{corner}.lib" for corner in CORNERS},
        **{mode: ARGS.views / f"{design}.{mode}.sdc" for mode in MODES},
    }
    inputs = [*files.values(), ARGS.tech_lef, *ARGS.cell_lefs, *ARGS.macro_lefs, *ARGS.slow_libs,
              *ARGS.typical_libs, *ARGS.fast_libs, *(ARGS.flat_logs or []),
              *([ARGS.flat_inputs, ARGS.database] if ARGS.flat_logs else [])]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        fail(f"no file {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    if shutil.which(ARGS.openroad) is None:
        fail(f"no {ARGS.openroad} on the path")
    ARGS.build.mkdir(parents=True, exist_ok=True)

    failures = []
    try:
        if ARGS.flat_logs:
            check_flat_build()
        views = check_pins(design, files, failures)
        early_arrivals = check_routed(design, files, views, failures)
        check_typical(design, views, failures)
        if ARGS.flat_logs:
            check_flat(design, files, views, early_arrivals, failures)
        check_constraints(design, files, failures)
    except CheckError as error:
        fail(str(error))

    for failure in failures:
        print(failure)
    if failures:
        print(f"VIEWS FAIL: {len(failures)} findings for {design}")
        sys.exit(1)
    print(f"VIEWS PASS: {design}")


if __name__ == "__main__":
    main()
