#!/usr/bin/env python3
"""Write the respin stepping's design descriptions from the base stepping's.

The respin's sources are the base sources with the patches in eco/ applied, in
the copy that `make respin-rtl` makes (build/respin/src). Each description is
the base one with every source, bench, case, model and document path moved into
that copy, and with the respin's directed bench runs added (halves for the
rounding change, saturation for the flag). Run from the project's root:

    scripts/gen_respin_designs.py            write designs/respin/*.json
    scripts/gen_respin_designs.py --check    fail if the committed files differ
"""

import argparse
import json
import pathlib
import sys

SRC = "build/respin/src"
LEVELS = {
    "conure_nsu": pathlib.Path("design.json"),
    "nsu_cluster": pathlib.Path("designs/nsu_cluster.json"),
}
OUT = pathlib.Path("designs/respin")
# directories that `make respin-rtl` copies (documents only where a patch touches them)
COPIED = ("rtl/", "tb/", "model/", "tests/cases", "tests/unit/")
PATCHED_DOCS = ("doc/interface.rst", "doc/specification.rst")
RESPIN_RUNS = ["+test=halves", "+test=saturation"]
# the top's bench already has twelve runs, the most that sign-off takes: there the
# two directed cases run inside +test=model (eco/b_saturation_flag.patch)
RESPIN_RUNS_BY_LEVEL = {"conure_nsu": []}


def moved(path):
    if path.startswith(COPIED) or path in PATCHED_DOCS:
        return f"{SRC}/{path}"
    if path.startswith(("rtl", "tb", "model", "tests", "doc")):
        sys.exit(f"gen_respin_designs: {path} is not in the respin's copy")
    return path


def respin(description, level):
    out = json.loads(json.dumps(description))
    out["files"] = [moved(p) for p in out["files"]]
    bench = out["bench"]
    bench["files"] = [moved(p) for p in bench["files"]]
    bench["data"] = [moved(p) for p in bench.get("data", [])]
    for run in RESPIN_RUNS_BY_LEVEL.get(level, RESPIN_RUNS):
        if run not in bench["plusargs"]:
            bench["plusargs"].append(run)
    out["spec"] = moved(out["spec"])
    out["model"] = moved(out["model"])
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--out", type=pathlib.Path, default=OUT, help="folder of the descriptions")
    args = parser.parse_args()
    status = 0
    for level, base in LEVELS.items():
        body = json.dumps(respin(json.loads(base.read_text()), level), indent=2) + "\n"
        target = args.out / f"{level}.json"
        if args.check:
            if not target.exists() or target.read_text() != body:
                print(f"FAIL designs: {target} differs from what {base} gives")
                status = 1
        else:
            args.out.mkdir(parents=True, exist_ok=True)
            target.write_text(body)
            print(f"gen_respin_designs: wrote {target}")
    if args.check and status == 0:
        print(f"PASS designs: {args.out} matches the base descriptions")
    return status


if __name__ == "__main__":
    sys.exit(main())
