#!/usr/bin/env python3
"""Flat timing of Conure-NSU with every partition copy in place, at each corner and mode."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "conure_nsu"
PARTITIONS = ("nsu_cluster", "nsu_feed")
LEVELS = (TOP,) + PARTITIONS
CORNERS = ("slow", "fast")
MODES = ("func", "shift")

# exit codes
PASS = 0
TIMING_FAILS = 1
CHECK_FAILS = 2

# OpenSTA warnings that the runs give, by number, with the text they must match
KNOWN_WARNINGS = {
    # ASAP7 Liberty: a timing group on an output port
    "1212": r"timing group from output port",
    # the crossings between the asynchronous clocks are bounded by set_max_delay
    "1010": r"No common period was found between clocks core_clk and fab_clk",
    # a clock gate's held enable, made a don't-care by flat_timing.tcl
    "1521": r"propagated logic value 1 differs from constraint value of X on pin \S+/(ENA|SE)\.$",
}


class InputError(Exception):
    pass


# flow variant of each level (base unless --variant names another, such as the
# respin stepping's nsu_cluster=respin conure_nsu=respin)
VARIANTS = {}


def level_results(flow_build, level):
    return flow_build / level / "results" / "asap7" / level / VARIANTS.get(level, "base")


def parse_stages(values):
    stages = {}
    for value in values or []:
        level, _, stage = value.rpartition("=")
        if level and level not in LEVELS:
            raise InputError(f"--netlist-stage {value}: no level {level}")
        stages[level or "*"] = stage
    return stages


def collect_inputs(flow_build, stages, out):
    """Netlist and SPEF of each level; with stages, the database to write a netlist from."""
    inputs = {}
    missing = []
    for level in LEVELS:
        results = level_results(flow_build, level)
        if not stages:
            entry = {"netlist": results / "6_final.v", "spef": results / "6_final.spef"}
            needed = [entry["netlist"], entry["spef"]]
        else:
            stage = stages.get(level, stages.get("*"))
            if stage is None:
                raise InputError(f"no --netlist-stage for {level}")
            entry = {
                "stage": stage,
                "odb": results / f"{stage}.odb",
                "netlist": out / "netlists" / f"{level}_{stage}.v",
                "spef": None,
            }
            needed = [entry["odb"]]
        missing += [str(path) for path in needed if not path.is_file()]
        inputs[level] = entry
    if missing:
        raise InputError("missing: " + ", ".join(missing))
    return inputs


def write_netlists(inputs, out, threads):
    (out / "netlists").mkdir(parents=True, exist_ok=True)

    def write(level):
        entry = inputs[level]
        log = out / "netlists" / f"{level}.log"
        env = dict(os.environ, NSU_ODB=str(entry["odb"]), NSU_OUT=str(entry["netlist"]))
        if entry["netlist"].exists():
            entry["netlist"].unlink()
        with open(log, "w") as handle:
            code = subprocess.run(
                ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1",
                 str(ROOT / "flow" / "scripts" / "write_netlist.tcl")],
                env=env, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
        if code or not entry["netlist"].is_file():
            return f"{level}: write_netlist failed (exit {code}, see {log})"
        return None

    with ThreadPoolExecutor(max_workers=max(1, min(threads, len(inputs)))) as pool:
        errors = [error for error in pool.map(write, inputs) if error]
    if errors:
        raise InputError("; ".join(errors))


def run_sta(run_dir, corner, mode, inputs, partitions, threads):
    """One OpenSTA session; returns its exit code and wall time."""
    run_dir.mkdir(parents=True, exist_ok=True)
    estimate = inputs[TOP]["spef"] is None
    top = inputs[TOP]
    blocks = []
    for level in partitions:
        blocks += [level, str(inputs[level]["netlist"]), str(inputs[level]["spef"] or "")]
    env = dict(
        os.environ,
        NSU_FLAT_CORNER=corner,
        NSU_FLAT_MODE=mode,
        NSU_FLAT_TOP=tcl_list([TOP, str(top["netlist"]), str(top["spef"] or "")]),
        NSU_FLAT_BLOCKS=tcl_list(blocks),
        NSU_FLAT_SDC=str(ROOT / "flow" / "sdc" / f"{TOP}.sdc"),
        NSU_FLAT_REPORT=str(run_dir / "paths.rpt"),
        NSU_FLAT_RESULT=str(run_dir / "figures.txt"),
        NSU_FLAT_ESTIMATE="1" if estimate else "0",
    )
    (run_dir / "figures.txt").unlink(missing_ok=True)
    started = time.monotonic()
    with open(run_dir / "flat_timing.log", "w") as handle:
        code = subprocess.run(
            ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
             str(ROOT / "scripts" / "flat_timing.tcl")],
            env=env, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    return code, time.monotonic() - started


def tcl_list(words):
    return " ".join("{" + word + "}" for word in words)


def check_log(path):
    """Errors and unexpected warnings in a session's log."""
    problems = []
    for line in path.read_text(errors="replace").splitlines():
        if re.match(r"(Error|\[ERROR)", line):
            problems.append(line.strip())
            continue
        warning = re.match(r"(?:Warning |\[WARNING STA-)(\d+)", line)
        if warning and not re.search(KNOWN_WARNINGS.get(warning.group(1), "^$"), line):
            problems.append(line.strip())
    return problems


def path_entry(fields):
    slack, mark, start, end = fields
    return {"slack_ps": float(slack), "sram": mark == "sram", "start": start, "end": end}


def parse_figures(path):
    """The figures file of one session; returns the figures and the lines not understood."""
    figures = {
        "instances": {},
        "paths": {"setup": [], "hold": []},
        "boundary": {},
        "clocks": {},
        "done": False,
    }
    unparsed = []
    if not path.is_file():
        return figures, ["no figures file"]
    for line in path.read_text().splitlines():
        key, *fields = line.split()
        try:
            if key in ("corner", "mode", "parasitics") and len(fields) == 1:
                figures[key] = fields[0]
            elif key in ("cells", "drivers_unannotated", "drivers_partial", "gate_pins_released") \
                    and len(fields) == 1:
                figures[key] = int(fields[0])
            elif key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns") and len(fields) == 1:
                figures[key + "_ps"] = float(fields[0])
            elif key == "instance" and len(fields) == 2:
                figures["instances"][fields[0]] = fields[1]
            elif key == "path" and len(fields) == 6 and fields[0] in ("setup", "hold"):
                figures["paths"][fields[0]].append(path_entry(fields[2:]))
            elif key == "boundary" and len(fields) == 4 and fields[3] == "none":
                figures["boundary"].setdefault(fields[0], {}).setdefault(fields[1], {})[fields[2]] = None
            elif key == "boundary" and len(fields) == 7:
                figures["boundary"].setdefault(fields[0], {}).setdefault(fields[1], {})[fields[2]] = \
                    path_entry(fields[3:])
            elif key == "clock" and len(fields) == 6:
                name, registers, low, mean, high, reference = fields
                figures["clocks"].setdefault(name, {"levels": {}}).update(
                    registers=int(registers), min_ps=float(low), mean_ps=float(mean),
                    max_ps=float(high), sdc_mean_arrival_ps=float(reference))
            elif key == "clock_level" and len(fields) == 6:
                name, level, registers, low, mean, high = fields
                figures["clocks"].setdefault(name, {"levels": {}})["levels"][level] = {
                    "registers": int(registers), "min_ps": float(low), "mean_ps": float(mean),
                    "max_ps": float(high)}
            elif key == "clock_unreached" and len(fields) == 2:
                figures["clocks"].setdefault(fields[0], {"levels": {}})["unreached"] = int(fields[1])
            elif key == "skew" and len(fields) == 3 and fields[1] in ("setup", "hold"):
                figures["clocks"].setdefault(fields[0], {"levels": {}})[f"skew_{fields[1]}_ps"] = \
                    float(fields[2])
            elif key == "done" and not fields:
                figures["done"] = True
            else:
                unparsed.append(line)
        except ValueError:
            unparsed.append(line)
    return figures, unparsed


def judge(run_dir, corner, mode, code, estimate):
    """Figures of one session and the reasons it fails: (figures, check failures, timing failures)."""
    figures, unparsed = parse_figures(run_dir / "figures.txt")
    checks = [f"tool: {problem}" for problem in check_log(run_dir / "flat_timing.log")]
    if code:
        checks.append(f"sta exited with {code}")
    checks += [f"unparsed line: {line}" for line in unparsed]
    if not figures["done"]:
        checks.append("the session did not finish its figures")
    if figures.get("corner") != corner or figures.get("mode") != mode:
        checks.append("figures are for another corner or mode")
    if figures.get("parasitics") != ("none" if estimate else "spef"):
        checks.append("parasitics not as asked")
    for kind in ("drivers_unannotated", "drivers_partial"):
        if figures.get(kind):
            checks.append(f"{figures[kind]} loaded drivers without parasitics ({kind})")
    for name, clock in figures["clocks"].items():
        if clock.get("unreached"):
            checks.append(f"{clock['unreached']} registers of {name} get no rising clock edge")
    if figures["done"] and sorted(set(figures["instances"].values())) != sorted(PARTITIONS):
        checks.append("not every partition is instantiated")
    timing = []
    for check in ("setup", "hold"):
        worst = figures.get(f"{check}_wns_ps")
        if worst is None:
            checks.append(f"no {check} slack")
        elif worst < 0:
            timing.append(f"{check} WNS {worst:.1f} ps")
    return figures, checks, timing


def boundary_worst(figures, check):
    worst = None
    for name, directions in sorted(figures["boundary"].items()):
        for direction, checks in sorted(directions.items()):
            entry = checks.get(check)
            if entry and (worst is None or entry["slack_ps"] < worst[0]["slack_ps"]):
                worst = (entry, name, direction)
    return worst


def mark(entry):
    return "s" if entry and entry["sram"] else ""


def summary(result):
    lines = []
    if result["estimate"]:
        stages = ", ".join(f"{level} {entry['stage']}" for level, entry in result["inputs"].items())
        lines.append(f"Flat timing of {TOP}: ESTIMATE, netlists from {stages}, without parasitics")
    else:
        lines.append(f"Flat timing of {TOP}: 6_final netlist and SPEF of every level")
    lines.append("Flow variants: " + ", ".join(f"{level} {VARIANTS.get(level, 'base')}" for level in LEVELS))
    lines.append("Slack in ps; s marks a path through an SRAM (typical-only view, an estimate).")
    lines.append("")
    lines.append(f"{'corner':7}{'mode':7}{'setup WNS':>11}{'TNS':>13}{'hold WNS':>11}{'TNS':>13}"
                 f"{'edge setup':>12}{'edge hold':>12}{'time s':>8}")
    for key, run in result["runs"].items():
        figures = run["figures"]
        if not figures["done"]:
            lines.append(f"{run['corner']:7}{run['mode']:7}  no figures ({run['seconds']:.0f} s)")
            continue
        cells = []
        for check in ("setup", "hold"):
            worst_path = figures["paths"][check][0] if figures["paths"][check] else None
            cells.append(f"{figures[check + '_wns_ps']:.1f}{mark(worst_path)}")
            cells.append(f"{figures[check + '_tns_ps']:.1f}")
        edges = []
        for check in ("setup", "hold"):
            worst = boundary_worst(figures, check)
            edges.append(f"{worst[0]['slack_ps']:.1f}{mark(worst[0])}" if worst else "-")
        lines.append(f"{run['corner']:7}{run['mode']:7}{cells[0]:>11}{cells[1]:>13}{cells[2]:>11}"
                     f"{cells[3]:>13}{edges[0]:>12}{edges[1]:>12}{run['seconds']:>8.0f}")
    lines.append("")
    lines.append("Worst path across a partition edge:")
    for key, run in result["runs"].items():
        for check in ("setup", "hold"):
            worst = run["figures"]["done"] and boundary_worst(run["figures"], check)
            if worst:
                entry, name, direction = worst
                lines.append(f"  {key} {check}: {entry['slack_ps']:.1f}{mark(entry)} through the "
                             f"{direction}s of {name}, {entry['start']} to {entry['end']}")
    lines.append("")
    lines.append("Mean late clock arrival at the registers (ps), by level:")
    for key, run in result["runs"].items():
        for name, clock in run["figures"]["clocks"].items():
            levels = ", ".join(f"{level} {entry['mean_ps']:.1f}"
                               for level, entry in sorted(clock.get("levels", {}).items()))
            skew = f"skew setup {clock.get('skew_setup_ps', float('nan')):.1f}, " \
                   f"hold {clock.get('skew_hold_ps', float('nan')):.1f}"
            lines.append(f"  {key} {name}: {levels}; {skew}")
    lines.append("")
    if result["failures"]:
        lines.append("FAIL")
        lines += [f"  {failure}" for failure in result["failures"]]
    else:
        lines.append("PASS")
    return "\n".join(lines) + "\n"


def flat_timing(args):
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    stages = parse_stages(args.netlist_stage)
    inputs = collect_inputs(args.flow_build.resolve(), stages, out)
    if not os.environ.get("FLOW_HOME"):
        raise InputError("FLOW_HOME is not set")
    estimate = bool(stages)
    if estimate:
        print("flat_timing: ESTIMATE: netlists written from the flow's databases, no parasitics")
        write_netlists(inputs, out, args.threads)

    runs = [(corner, mode) for corner in args.corners for mode in args.modes]
    jobs = max(1, min(args.threads, len(runs)))
    sta_threads = max(1, args.threads // jobs)

    def one(run):
        corner, mode = run
        run_dir = out / f"{corner}_{mode}"
        code, seconds = run_sta(run_dir, corner, mode, inputs, PARTITIONS, sta_threads)
        figures, checks, timing = judge(run_dir, corner, mode, code, estimate)
        print(f"flat_timing: {corner} {mode} took {seconds:.0f} s")
        return {"corner": corner, "mode": mode, "seconds": round(seconds, 1), "figures": figures,
                "check_failures": checks, "timing_failures": timing, "folder": str(run_dir)}

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        done = list(pool.map(one, runs))

    result = {
        "estimate": estimate,
        "inputs": {level: {key: str(value) if isinstance(value, Path) else value
                           for key, value in entry.items()} for level, entry in inputs.items()},
        "runs": {f"{run['corner']}/{run['mode']}": run for run in done},
        "failures": [],
    }
    for key, run in result["runs"].items():
        result["failures"] += [f"{key}: {failure}" for failure in run["check_failures"]]
        result["failures"] += [f"{key}: {failure}" for failure in run["timing_failures"]]
    (out / "flat_timing.json").write_text(json.dumps(result, indent=2) + "\n")
    text = summary(result)
    (out / "flat_timing.txt").write_text(text)
    print(text, end="")
    if any(run["check_failures"] for run in done):
        return CHECK_FAILS
    if any(run["timing_failures"] for run in done):
        return TIMING_FAILS
    return PASS


def selftest(args):
    """Two bad inputs, each of which must stop the check."""
    out = args.out.resolve() / "selftest"
    out.mkdir(parents=True, exist_ok=True)
    caught = []

    # routed netlists without their SPEF
    with tempfile.TemporaryDirectory(dir=out) as scratch:
        flow_build = Path(scratch)
        for level in LEVELS:
            results = level_results(flow_build, level)
            results.mkdir(parents=True)
            (results / "6_final.v").write_text("")
        try:
            collect_inputs(flow_build, {}, out)
        except InputError as error:
            caught.append(f"missing SPEF: {error}")
        else:
            print("selftest: a level without 6_final.spef was accepted")

    # the top linked without the feed partition's netlist
    stages = parse_stages(args.netlist_stage)
    inputs = collect_inputs(args.flow_build.resolve(), stages, out)
    if stages:
        write_netlists(inputs, out, args.threads)
    run_dir = out / "no_feed_netlist"
    code, _ = run_sta(run_dir, "slow", "func", inputs, ("nsu_cluster",), args.threads)
    _, checks, _ = judge(run_dir, "slow", "func", code, bool(stages))
    if checks:
        caught.append(f"missing partition netlist: {checks[0]}")
    else:
        print("selftest: the top linked without the nsu_feed netlist")

    for line in caught:
        print(f"selftest: caught {line}")
    if len(caught) == 2:
        print("selftest: PASS")
        return PASS
    print("selftest: FAIL")
    return CHECK_FAILS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-build", type=Path, default=ROOT / "build" / "flow",
                        help="the flow's WORK_HOME parent (default build/flow)")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "flat_timing")
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--netlist-stage", action="append", metavar="[LEVEL=]STAGE",
                        help="estimate without parasitics, from the netlist of STAGE.odb "
                             "(for one level with LEVEL=STAGE)")
    parser.add_argument("--variant", action="append", metavar="LEVEL=VARIANT",
                        help="take LEVEL from the flow variant VARIANT (default base)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true",
                        help="show that a missing SPEF and a missing partition netlist fail")
    args = parser.parse_args()
    try:
        for value in args.variant or []:
            level, _, variant = value.partition("=")
            if level not in LEVELS or not variant:
                raise InputError(f"--variant {value}: expected LEVEL=VARIANT with a level of {', '.join(LEVELS)}")
            VARIANTS[level] = variant
        return selftest(args) if args.selftest else flat_timing(args)
    except InputError as error:
        print(f"flat_timing: FAIL: {error}")
        return CHECK_FAILS


if __name__ == "__main__":
    sys.exit(main())
