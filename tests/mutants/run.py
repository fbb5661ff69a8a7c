#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = ROOT / "tests/mutants"
TIME_LIMIT = 1800

# instance under dut, register, stuck value, expected verdict
# The refuted rows are controls: both changes reach a port, so the method
# must find them.
MUTANTS = [
    ("g_tile[8].u_tile", "symbol_valid_q", 1, "proved"),
    ("g_tile[0].u_tile", "symbol_valid_q", 1, "refuted"),
    ("g_tile[2].u_tile", "reset_leaf_q[21]", 1, "refuted"),
]

# Every register outside this list is cut to a free value once the tag logic
# is built. A cut can only add behaviours, so a pass stays a proof, and a
# control register missing here can only give a false counterexample.
CONTROL = [
    "dut.u_reset_tree.*",
    "*_rst_n*",
    "*.reset_root_q*",
    "*.reset_leaf_q*",
    "*.code_q*",
    "*symbol_valid_q",
    "*beat_valid_q",
    "*.u_gradient.valid_q",
    "dut.u_input.code",
    "dut.u_distribution.column_code*",
    "dut.u_output.code",
    "dut.u_output.out_valid",
    "dut.u_output.out_type",
    "dut.u_symbol_exchange.*",
    "dut.u_beat_exchange.*",
]

# the clock gate and the delay memories are cut out
STUBS = """\
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
endmodule

module fakeregfile_64x64 (
  input  logic wclk,
  input  logic rclk,
  input  logic wen_in,
  input  logic ren_in,
  input  logic [5:0] waddr_in,
  input  logic [5:0] raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);
endmodule
"""

SBY = """\
[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil tagged.il
hierarchy -top ssbic_mutant_proof

[files]
tagged.il
"""


def fail(message):
    print(f"MUTANT PROOF FAIL: {message}")
    sys.exit(1)


def point_name(witness):
    for pattern, name in ((r"g_data_(\d+)__u_check", r"out_data[\1]"), (r"g_scan_(\d+)__u_check", r"scan_out[\1]"),
                          (r"u_valid", "out_valid"), (r"u_type", "out_type")):
        if re.fullmatch(pattern, witness):
            return re.sub(pattern, name, witness)
    return f"clock gate input {witness}"


def yosys_script(sources, stubs, bind, tagged):
    kept = " ".join(f"c:$driver${pattern}" for pattern in CONTROL)
    lines = [
        f"read_rtlil {HERE / 'tags.il'}",
        f"read_slang --empty-blackboxes {stubs} {' '.join(sources)} {HERE / 'ssbic_mutant_proof.sv'} {bind}"
        " --top ssbic_mutant_proof",
        "hierarchy -top ssbic_mutant_proof",
        "proc",
        "flatten",
        # dft_tag takes the tags of an OR from the inverted inputs that it
        # builds, which carry none, so every OR becomes an AND first
        f"techmap -map {HERE / 'or_as_and.v'}",
        "opt_clean",
        "select -assert-none t:$or t:$_OR_ t:$_NOR_ t:$_ORNOT_ t:$_ANDNOT_",
        "select -assert-none t:$lt t:$le t:$gt t:$ge %u %u %u r:A_SIGNED=1 r:B_SIGNED=1 %u %i",
        "select -assert-count 1 t:$overwrite_tag",
        "select -assert-none t:$dlatch t:$adff t:$adffe t:$aldff t:$dffsr t:$sr t:$mem t:$mem_v2",
        "tee -o marked.txt dump t:$overwrite_tag",
    ]
    lines += [f"select -assert-min 1 c:$driver${pattern}" for pattern in CONTROL]
    lines += [
        "dffunmap",
        "dft_tag",
        "opt_clean",
        f"select -set kept {kept}",
        "select -set values t:$dff c:$driver$* %i @kept %d",
        "cutpoint @values",
        "cutpoint -blackbox",
        "opt_clean",
        "setundef -anyseq",
        "setundef -zero -init",
        "select -assert-min 1 t:$assert",
        f"write_rtlil {tagged}",
    ]
    return "\n".join(lines) + "\n"


def prove(sources, instance, register, stuck, build, time_limit):
    name = re.sub(r"\W+", "_", f"{instance}_{register}_{stuck}").strip("_")
    folder = build / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    stubs = folder / "stubs.sv"
    stubs.write_text(STUBS)
    probe = "tag_stuck_high" if stuck else "tag_stuck_low"
    bind = folder / "bind.sv"
    # Tags into a clock gate would be lost at the clock pins, so every gate
    # input is checked as an output is.
    bind.write_text(f"bind ssbic_mutant_proof.dut.{instance} {probe} u_mutant (.value({register}));\n"
                    "bind ssbic_clock_gate tag_check u_enable_tag (.watched(enable));\n"
                    "bind ssbic_clock_gate tag_check u_test_tag (.watched(test_enable));\n")
    tagged = folder / "tagged.il"
    script = folder / "tag.ys"
    script.write_text(yosys_script(sources, stubs, bind, tagged))

    log = folder / "tag.log"
    try:
        with open(log, "w") as output:
            built = subprocess.run(["yosys", "-s", str(script)], cwd=folder, stdout=output,
                                   stderr=subprocess.STDOUT, timeout=time_limit)
    except subprocess.TimeoutExpired:
        fail(f"{instance}.{register}: yosys ran past {time_limit} s, see {log}")
    if built.returncode != 0:
        fail(f"{instance}.{register}: yosys stopped with code {built.returncode}, see {log}")

    # the mark must sit on the register named, or the proof is about another signal
    marked = (folder / "marked.txt").read_text()
    bit = re.sub(r"\[(\d+)\]$", r" [\1]", register)
    if f"connect \\A \\dut.{instance}.{bit}\n" not in marked:
        fail(f"{instance}.{register}: the tag is not on that register, see {folder / 'marked.txt'}")

    # tags on a clock or an unmapped register would be dropped
    dropped = re.findall(r"Warning: (Tags on CLK input ignored|Unhandled FF-cell)[^\n]*", log.read_text())
    if dropped:
        fail(f"{instance}.{register}: the tag logic drops tags ({dropped[0]}), see {log}")

    # one clock, so that every step of the proof is one cycle of clk
    design = tagged.read_text()
    clocks = set(re.findall(r"^\s*connect \\CLK (\S+)$", design, flags=re.M))
    if clocks != {"\\clk"}:
        fail(f"{instance}.{register}: registers on clocks {sorted(clocks)} after the cut")

    # a mark that reaches no checked point would pass by itself
    tag_registers = len(re.findall(r"^\s*cell \$dff \$auto\$dft_tag", design, flags=re.M))
    checks = re.findall(r"^\s*cell \$not \S*(?:u_check|u_valid|u_type|_tag)\.\$invert\n"
                        r"(?:\s+parameter.*\n)*\s+connect \\A (\S+)", design, flags=re.M)
    reached = [signal for signal in checks if not re.fullmatch(r"\d+'[01]+", signal)]
    if not reached:
        fail(f"{instance}.{register}: the tag reaches {tag_registers} registers and none of the"
             f" {len(checks)} checked bits")

    (folder / "proof.sby").write_text(SBY)
    start = time.monotonic()
    try:
        proof = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, capture_output=True, text=True,
                               timeout=time_limit)
    except subprocess.TimeoutExpired:
        return "undecided", f"no verdict within {time_limit} s"
    seconds = time.monotonic() - start
    (folder / "sby.log").write_text(proof.stdout + proof.stderr)

    if re.search(r"DONE \(PASS, rc=0\)", proof.stdout):
        return "proved", f"no output bit changes in any cycle, {seconds:.0f} s"
    if re.search(r"DONE \(FAIL, rc=2\)", proof.stdout):
        where = re.search(r"failed assertion \S*?_witness_\.assert_flatten_(\S+?)__never at\s+step (\d+)",
                          proof.stdout)
        detail = f"{point_name(where.group(1))} differs at step {where.group(2)}" if where else "counterexample"
        return "refuted", f"{detail}, {seconds:.0f} s, trace in {folder / 'proof'}"
    return "undecided", f"sby gave no verdict, see {folder / 'sby.log'}"


def main():
    parser = argparse.ArgumentParser(
        usage="python3 tests/mutants/run.py [--build DIR] [--time-limit SECONDS]",
        description="Proves that a register stuck at a value changes no output bit of the top in any cycle, "
                    "by tracking the cycles in which the stuck value differs to the ports.")
    parser.add_argument("--build", default="build/tests/mutants")
    parser.add_argument("--time-limit", type=int, default=TIME_LIMIT, help="seconds for each tool run")
    args = parser.parse_args()

    for tool in ("yosys", "sby", "yosys-abc"):
        if shutil.which(tool) is None:
            fail(f"no {tool} on the path")

    listing = subprocess.run([sys.executable, str(ROOT / "flow/common/rtl_files.py"), "ssbic"], cwd=ROOT,
                             capture_output=True, text=True)
    if listing.returncode != 0 or not listing.stdout.split():
        fail(f"no RTL file list: {listing.stderr.strip()}")
    sources = [str(ROOT / path) for path in listing.stdout.split()]

    build = ROOT / args.build
    build.mkdir(parents=True, exist_ok=True)
    failures = 0
    for instance, register, stuck, expected in MUTANTS:
        verdict, detail = prove(sources, instance, register, stuck, build, args.time_limit)
        mark = "pass" if verdict == expected else "FAIL"
        print(f"{mark}  {instance}.{register} stuck at {stuck}: {verdict}, expected {expected}; {detail}")
        if verdict != expected:
            failures += 1

    if failures:
        fail(f"{failures} of {len(MUTANTS)} verdicts differ")
    print("MUTANT PROOF PASS")


if __name__ == "__main__":
    main()
