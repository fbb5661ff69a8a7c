#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
TIME_LIMIT = 3600

# Clock budget of the plan: insertion from the block pin and skew over the
# flops of both levels.
INSERTION_LIMIT = 590.0
SKEW_LIMIT = 100.0
# A few drivers may lack parasitics, such as a net that no extracted wire
# reaches. More than that means a SPEF that was not read where it belongs.
UNANNOTATED_ALLOWED = 5

# the record of what a run read, for the views check of the same build
INPUTS_RECORD = "inputs.txt"

FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+(?:\.\d+)?)(?: (.*))?$")

# name, corner, limit kind, limit, label
CHECKS = [
    ("unannotated_drivers", "slow", "max", UNANNOTATED_ALLOWED, "drivers without parasitics, loaded nets only"),
    ("unannotated_drivers", "fast", "max", UNANNOTATED_ALLOWED, "drivers without parasitics, loaded nets only"),
    ("setup_wns", "slow", "min", 0.0, "setup WNS, func mode (ps)"),
    ("hold_wns", "slow", "min", 0.0, "hold WNS, func mode (ps)"),
    ("setup_wns", "fast", "min", 0.0, "setup WNS, func mode (ps)"),
    ("hold_wns", "fast", "min", 0.0, "hold WNS, func mode (ps)"),
    ("clock_pins", "slow", None, None, "flop and memory clock pins timed"),
    ("insertion_max", "slow", "max", INSERTION_LIMIT, "insertion from clk, latest pin, late arrival (ps)"),
    ("insertion_min", "slow", None, None, "insertion from clk, earliest pin, late arrival (ps)"),
    ("insertion_mean", "slow", None, None, "insertion from clk, mean (ps)"),
    ("insertion_mean", "fast", None, None, "insertion from clk, mean (ps)"),
    ("skew", "slow", "max", SKEW_LIMIT, "skew over the flops of both levels (ps)"),
    ("latest_flop", "slow", None, None, "insertion from clk, latest flop (ps)"),
    ("earliest_flop", "slow", None, None, "insertion from clk, earliest flop (ps)"),
    ("memory_clock_min", "slow", None, None, "SRAM clock pins, earliest (ps)"),
    ("memory_clock_max", "slow", None, None, "SRAM clock pins, latest (ps)"),
    ("outside_latency", "slow", None, None, "front end and demapper clock (ps)"),
    ("outside_latency", "fast", None, None, "front end and demapper clock, scaled (ps)"),
    ("input_setup", "slow", "min", 0.0, "front end to input registers, setup slack (ps)"),
    ("input_hold", "slow", "min", 0.0, "front end to input registers, hold slack (ps)"),
    ("output_setup", "slow", "min", 0.0, "output registers to demapper, setup slack (ps)"),
    ("output_hold", "slow", "min", 0.0, "output registers to demapper, hold slack (ps)"),
    ("input_setup", "fast", "min", 0.0, "front end to input registers, setup slack (ps)"),
    ("input_hold", "fast", "min", 0.0, "front end to input registers, hold slack (ps)"),
    ("output_setup", "fast", "min", 0.0, "output registers to demapper, setup slack (ps)"),
    ("output_hold", "fast", "min", 0.0, "output registers to demapper, hold slack (ps)"),
    ("output_hold_fixed", "fast", None, None, "output registers to demapper at 381.9 ps, hold (ps)"),
]


def fail(message):
    print(f"flat_timing: {message}")
    print("FLAT TIMING FAIL")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write_record(args, build):
    # one line a file: hash, role and path, the two logs last
    rows = [("database", args.database), ("top_netlist", args.top_netlist), ("top_spef_slow", args.top_spef[0]),
            ("top_spef_fast", args.top_spef[1]), ("tile_netlist", args.tile_netlist),
            ("tile_spef_slow", args.tile_spef[0]), ("tile_spef_fast", args.tile_spef[1]), ("sdc", args.sdc),
            ("outside_sdc", args.outside_sdc), ("slow_log", build / "slow.log"), ("fast_log", build / "fast.log")]
    part = build / (INPUTS_RECORD + ".part")
    part.write_text("".join(f"{sha256(path)} {role} {path}\n" for role, path in rows))
    part.rename(build / INPUTS_RECORD)


def run_corner(corner, args, libs, spefs, build, slow_mean):
    log_path = build / f"{corner}.log"
    environment = dict(
        os.environ,
        FLAT_CORNER=corner,
        FLAT_LIBS=" ".join(str(lib) for lib in libs),
        FLAT_TOP_NETLIST=str(args.top_netlist),
        FLAT_TOP_SPEF=str(spefs[0]),
        FLAT_TILE_NETLIST=str(args.tile_netlist),
        FLAT_TILE_SPEF=str(spefs[1]),
        FLAT_SDC=str(args.sdc),
        FLAT_OUTSIDE_SDC=str(args.outside_sdc),
        FLAT_SLOW_INSERTION_MEAN="" if slow_mean is None else repr(slow_mean),
    )
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(HERE / "flat_timing.tcl")]
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=build, stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        fail(f"the {corner} corner ran past {TIME_LIMIT} s, see {log_path}")
    seconds = time.monotonic() - start

    text = log_path.read_text(errors="replace")
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if result.returncode != 0 or errors or f"FLAT TIMING {corner} DONE" not in text:
        print("\n".join(text.splitlines()[-10:]))
        fail(f"sta stopped at the {corner} corner ({errors[0] if errors else 'exit ' + str(result.returncode)}), "
             f"see {log_path}")

    figures = {}
    for line in text.splitlines():
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE_LINE.match(line)
        if match is None:
            fail(f"unparsed line in {log_path}: {line}")
        name, value, where = match.groups()
        if name in figures:
            fail(f"{name} is given twice in {log_path}")
        figures[name] = (float(value), where or "")
    print(f"{corner} corner: {seconds:.0f} s, log {log_path}")
    return figures


def main():
    parser = argparse.ArgumentParser(
        usage="python3 flow/checks/flat_timing.py --database ODB --top-netlist V --top-spef SS.spef FF.spef "
              "--tile-netlist V --tile-spef SS.spef FF.spef --slow-libs LIB... --fast-libs LIB... [--build DIR]",
        description="Flat timing of the top with every tile instance in place, one sta session a corner.")
    parser.add_argument("--top-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--top-spef", type=pathlib.Path, nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--database", type=pathlib.Path, required=True,
                        help="the top's routed database that the sign-off run read")
    parser.add_argument("--tile-netlist", type=pathlib.Path, required=True)
    parser.add_argument("--tile-spef", type=pathlib.Path, nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--slow-libs", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--fast-libs", type=pathlib.Path, nargs="+", required=True)
    parser.add_argument("--sdc", type=pathlib.Path, default=ROOT / "constraints/ssbic.func.sdc")
    parser.add_argument("--outside-sdc", type=pathlib.Path, default=HERE / "flat_timing.sdc",
                        help="front end and demapper clock with its port delays")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/checks/flat_timing")
    args = parser.parse_args()

    inputs = [args.database, args.top_netlist, *args.top_spef, args.tile_netlist, *args.tile_spef, *args.slow_libs, *args.fast_libs,
              args.sdc, args.outside_sdc, HERE / "flat_timing.tcl"]
    missing = [str(path) for path in inputs if not path.is_file()]
    if missing:
        fail(f"no file {missing[0]}" + (f" and {len(missing) - 1} more" if len(missing) > 1 else ""))
    if shutil.which("sta") is None:
        fail("no sta on the path")
    for name in ("database", "top_netlist", "top_spef", "tile_netlist", "tile_spef", "slow_libs", "fast_libs", "sdc", "outside_sdc"):
        value = getattr(args, name)
        setattr(args, name, [path.resolve() for path in value] if isinstance(value, list) else value.resolve())
    args.build.mkdir(parents=True, exist_ok=True)
    args.build = args.build.resolve()
    (args.build / INPUTS_RECORD).unlink(missing_ok=True)

    # The fast corner scales the outside clock by the slow corner's mean
    # insertion, so the corners run one after the other.
    results = {}
    results["slow"] = run_corner("slow", args, args.slow_libs, (args.top_spef[0], args.tile_spef[0]), args.build,
                                 None)
    if "insertion_mean" not in results["slow"]:
        fail("the slow corner gave no mean insertion")
    results["fast"] = run_corner("fast", args, args.fast_libs, (args.top_spef[1], args.tile_spef[1]), args.build,
                                 results["slow"]["insertion_mean"][0])

    write_record(args, args.build)

    failures = 0
    for name, corner, kind, limit, label in CHECKS:
        if name not in results[corner]:
            print(f"{corner:4s}  {label:52s} missing")
            failures += 1
            continue
        value, where = results[corner][name]
        if kind is None:
            verdict = ""
        elif (kind == "min" and value >= limit) or (kind == "max" and value <= limit):
            verdict = f"{'>=' if kind == 'min' else '<='} {limit:g}  pass"
        else:
            verdict = f"{'>=' if kind == 'min' else '<='} {limit:g}  FAIL"
            failures += 1
        print(f"{corner:4s}  {label:52s} {value:8.1f}  {verdict:14s} {where}".rstrip())

    if failures:
        print(f"FLAT TIMING FAIL: {failures} figures miss their limits or are missing")
        sys.exit(1)
    print("FLAT TIMING PASS")


if __name__ == "__main__":
    main()
