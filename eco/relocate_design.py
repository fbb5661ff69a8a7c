#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys


def fail(message):
    sys.exit(f"relocate_design: {message}")


def main():
    parser = argparse.ArgumentParser(
        description="Point the design description of a patched copy of the sources at the copy's own files.")
    parser.add_argument("copy", type=pathlib.Path, help="folder that holds the copy now")
    parser.add_argument("root", help="folder that the copy is moved to, as the design description names it")
    args = parser.parse_args()

    path = args.copy / "designs" / "ssbic.json"
    design = json.loads(path.read_text())
    bench = design["bench"]

    # The specification stays in the tree, and so do the flow's settings and
    # constraints, which the copy does not hold.
    def moved(name):
        if pathlib.Path(name).is_absolute():
            fail(f"{name} is an absolute path")
        if not (args.copy / name).exists():
            fail(f"{name} is not in the copy")
        return f"{args.root}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    design["model"] = moved(design["model"])
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name) for name in bench[key]]

    # the patched bench reads its cases from the copy
    if not bench["plusargs"]:
        fail("the bench has no runs")
    cases = f"{args.root}/tests/cases"
    if not (args.copy / "tests" / "cases").is_dir():
        fail("the copy has no tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    part = path.with_suffix(".json.part")
    part.write_text(json.dumps(design, indent=2) + "\n")
    part.replace(path)


if __name__ == "__main__":
    main()
