#!/usr/bin/env python3
"""Layout targets that sign-off does not measure, on a dump of flow/scripts/dump_layout.tcl.

Counted cells are every placed standard cell except fill, decap and tap cells.
A cell's distance to a spare group is the distance from the cell's centre to
the nearest point of the group's bounding box (zero inside it). Utilization is
standard-cell area (every placed cell except fill and decap, so taps count)
over the core area less the macro area inside the core. An HB delay cell may
only serve hold repair: it drives one load and lies on neither the clock
network nor a reset tree, as the dump marks them. A missing file, key or
unparsable value fails.
"""

import argparse
import fnmatch
import json
import math
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from check_floorplan import CHANNEL_MAX  # noqa: E402

LEVELS = ("nsu_cluster", "nsu_feed", "conure_nsu")
PARTITIONS = ("nsu_cluster", "nsu_feed")

SLVT_MAX = 32.0
SPARE_SHARE = (1.5, 3.0)
SPARE_REACH = 25.0
SPARE_MIX = {"NAND2": "NAND2x", "NOR2": "NOR2x", "AOI22": "AOI22x", "OAI21": "OAI21x",
             "OA21": "OA21x", "INV": "INVx", "BUF": "BUFx", "scan flop": "SDFH"}
UTILIZATION_TARGET = {"nsu_cluster": 52.0, "nsu_feed": 50.0}
UTILIZATION_TOLERANCE = 1.0
HOLD_CELL = "HB*xp67_ASAP7_75t_*"

# gaps that scripts/check_floorplan.py already judges
FLOORPLAN_CHANNELS = {
    frozenset(pair) for pair in (
        ("u_cluster_sw", "u_feed"), ("u_feed", "u_cluster_se"),
        ("u_cluster_nw", "keep-out"), ("keep-out", "u_cluster_ne"),
        ("u_cluster_sw", "u_cluster_nw"), ("u_cluster_se", "u_cluster_ne"),
    )
}

ROUNDING_GROUP = "rq"
ROUNDING_REGISTER = re.compile(r"(?:^|/)u_requantizer/rq_(guard|lsb|sticky)\b")

CLASSES = {"macro", "tap", "fill", "decap", "cell"}
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}
UNPLACED = {"NONE", "UNPLACED", "SUGGESTED"}
VTS = {"LVT", "RVT", "SLVT", "SRAM", ""}
EPSILON = 0.001


class InputError(Exception):
    pass


class Report:
    def __init__(self):
        self.items = []

    def item(self, ok, name, detail, **figures):
        result = "INFO" if ok is None else ("PASS" if ok else "FAIL")
        print(f"{result} {name}: {detail}")
        self.items.append({"name": name, "result": result, "detail": detail, **figures})

    @property
    def failed(self):
        return sum(1 for item in self.items if item["result"] == "FAIL")


# input

def number(record, key, where):
    if key not in record:
        raise InputError(f"{where}: no '{key}'")
    value = record[key]
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"{where}: '{key}' is not a number ({value!r})")
    return float(value)


def box(record, key, where):
    if key not in record:
        raise InputError(f"{where}: no '{key}'")
    value = record[key]
    if not isinstance(value, list) or len(value) != 4:
        raise InputError(f"{where}: '{key}' is not a box of four numbers")
    found = [number({"v": v}, "v", f"{where} {key}") for v in value]
    if found[2] <= found[0] or found[3] <= found[1]:
        raise InputError(f"{where}: '{key}' is empty ({found})")
    return tuple(found)


def flag(record, key, where):
    if not isinstance(record.get(key), bool):
        raise InputError(f"{where}: no true or false '{key}'")
    return record[key]


def count(record, key, where):
    value = record.get(key)
    if isinstance(value, bool) or not isinstance(value, int) or value < 0:
        raise InputError(f"{where}: '{key}' is not a count ({value!r})")
    return value


def net_name(record, key, where):
    if key not in record or not (record[key] is None or isinstance(record[key], str)):
        raise InputError(f"{where}: '{key}' is neither a net name nor null")
    return record[key]


def text(record, key, where, allowed=None):
    if key not in record or not isinstance(record[key], str):
        raise InputError(f"{where}: no text '{key}'")
    if allowed is not None and record[key] not in allowed:
        raise InputError(f"{where}: '{key}' is {record[key]!r}, not one of {sorted(allowed)}")
    return record[key]


def load(path):
    try:
        data = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    if not isinstance(data, dict):
        raise InputError(f"{path} holds no object")
    layout = {
        "design": text(data, "design", "layout"),
        "database": text(data, "database", "layout"),
        "die": box(data, "die", "layout"),
        "core": box(data, "core", "layout"),
        "macros": [],
        "blockages": [],
        "instances": [],
    }
    for key in ("macros", "blockages", "instances"):
        if not isinstance(data.get(key), list):
            raise InputError(f"layout: no list '{key}'")
    for index, record in enumerate(data["macros"]):
        where = f"macro {index}"
        layout["macros"].append({"name": text(record, "name", where), "master": text(record, "master", where),
                                 "box": box(record, "box", where)})
    for index, record in enumerate(data["blockages"]):
        where = f"blockage {index}"
        if not isinstance(record.get("soft"), bool):
            raise InputError(f"{where}: no true or false 'soft'")
        layout["blockages"].append({"box": box(record, "box", where), "soft": record["soft"]})
    for index, record in enumerate(data["instances"]):
        where = f"instance {index}"
        name = text(record, "name", where)
        where = f"instance {name}"
        if "spare_group" not in record:
            raise InputError(f"{where}: no 'spare_group'")
        group = record["spare_group"]
        if group is not None and not isinstance(group, str):
            raise InputError(f"{where}: 'spare_group' is neither a name nor null")
        instance = {
            "name": name,
            "master": text(record, "master", where),
            "class": text(record, "class", where, CLASSES),
            "vt": text(record, "vt", where, VTS),
            "spare_group": group,
            "status": text(record, "status", where, PLACED | UNPLACED),
        }
        for key in ("x", "y", "w", "h"):
            instance[key] = number(record, key, where)
        layout["instances"].append(instance)

    layout["clock_nets"] = count(data, "clock_nets", "layout")
    layout["reset_nets"] = count(data, "reset_nets", "layout")
    if not isinstance(data.get("reset_sources"), list) or not all(isinstance(n, str) for n in data["reset_sources"]):
        raise InputError("layout: no list of net names 'reset_sources'")
    layout["reset_sources"] = data["reset_sources"]
    if not isinstance(data.get("hold_cells"), list):
        raise InputError("layout: no list 'hold_cells'")
    layout["hold_cells"] = []
    for index, record in enumerate(data["hold_cells"]):
        where = f"hold cell {index}"
        name = text(record, "name", where)
        where = f"hold cell {name}"
        layout["hold_cells"].append({
            "name": name,
            "master": text(record, "master", where),
            "input_net": net_name(record, "input_net", where),
            "output_net": net_name(record, "output_net", where),
            "loads": count(record, "loads", where),
            "clock_net": flag(record, "clock_net", where),
            "reset_tree": flag(record, "reset_tree", where),
            "scan_link": flag(record, "scan_link", where),
        })

    # every HB instance of the layout has its record, and no other
    instances = {inst["name"] for inst in layout["instances"] if fnmatch.fnmatchcase(inst["master"], HOLD_CELL)}
    recorded = {cell["name"] for cell in layout["hold_cells"]}
    if instances != recorded:
        odd = sorted(instances ^ recorded)
        raise InputError(f"{plural(len(odd), 'HB cell')} in only one of 'instances' and 'hold_cells', e.g. {odd[0]}")
    return layout


def plural(number, noun):
    return f"{number:g} {noun}{'' if number == 1 else 's'}"


# geometry

def area(b):
    return (b[2] - b[0]) * (b[3] - b[1])


def clipped(b, limit):
    x0, y0 = max(b[0], limit[0]), max(b[1], limit[1])
    x1, y1 = min(b[2], limit[2]), min(b[3], limit[3])
    return (x0, y0, x1, y1) if x1 > x0 and y1 > y0 else None


def distance_to_box(x, y, b):
    dx = max(b[0] - x, 0.0, x - b[2])
    dy = max(b[1] - y, 0.0, y - b[3])
    return math.hypot(dx, dy)


def overlap(low0, high0, low1, high1):
    return min(high0, high1) - max(low0, low1)


# checks

def check_slvt(report, counted):
    if not counted:
        report.item(False, "SLVT share", "no placed standard cell to count")
        return
    flavours = {"LVT": 0, "RVT": 0, "SLVT": 0}
    unknown = []
    for inst in counted:
        if inst["vt"] in flavours:
            flavours[inst["vt"]] += 1
        else:
            unknown.append(inst)
    if unknown:
        report.item(False, "SLVT share", f"{len(unknown)} counted cells have no LVT, RVT or SLVT master, "
                    f"e.g. {unknown[0]['name']} ({unknown[0]['master']})")
        return
    share = 100.0 * flavours["SLVT"] / len(counted)
    report.item(share <= SLVT_MAX, "SLVT share",
                f"{flavours['SLVT']} of {len(counted)} cells, {share:.1f}% (at most {SLVT_MAX:g}%); "
                f"LVT {flavours['LVT']}, RVT {flavours['RVT']}; counted: every placed standard cell "
                f"except fill, decap and tap cells, spares included",
                slvt_pct=round(share, 2), cells=len(counted), **{vt.lower(): n for vt, n in flavours.items()})


def spare_groups(counted):
    groups = {}
    for inst in counted:
        if inst["spare_group"] is not None:
            groups.setdefault(inst["spare_group"], []).append(inst)
    return groups


def group_boxes(groups):
    return {group: (min(inst["x"] for inst in members), min(inst["y"] for inst in members),
                    max(inst["x"] + inst["w"] for inst in members), max(inst["y"] + inst["h"] for inst in members))
            for group, members in groups.items()}


def check_spares(report, counted, cell_area):
    groups = spare_groups(counted)
    spares = [inst for members in groups.values() for inst in members]
    if not groups:
        report.item(False, "spare area", "no spare cell (named spare_GROUP_*) in the layout")
        report.item(False, "spare reach", "no spare group to reach")
        return

    spare_area = sum(inst["w"] * inst["h"] for inst in spares)
    share = 100.0 * spare_area / cell_area if cell_area > 0 else float("inf")
    report.item(SPARE_SHARE[0] <= share <= SPARE_SHARE[1], "spare area",
                f"{spare_area:.1f} um2 in {len(spares)} cells of {len(groups)} groups, {share:.2f}% of "
                f"{cell_area:.1f} um2 standard-cell area (about 2% asked, {SPARE_SHARE[0]:g} to "
                f"{SPARE_SHARE[1]:g}% accepted)", spare_pct=round(share, 3), spare_cells=len(spares),
                spare_groups=len(groups))

    missing = {}
    for group, members in sorted(groups.items()):
        lacking = [kind for kind, prefix in SPARE_MIX.items()
                   if not any(inst["master"].startswith(prefix) for inst in members)]
        if lacking:
            missing[group] = lacking
    first = next(iter(missing.items()), None)
    report.item(not missing, "spare mix",
                f"every group of {len(groups)} holds {', '.join(SPARE_MIX)}" if not missing else
                f"{len(missing)} groups lack cells, e.g. {first[0]} has no {', '.join(first[1])}")

    boxes = group_boxes(groups)
    spread = max(boxes.values(), key=area)
    worst = (-1.0, None, None)
    beyond = 0
    judged = 0
    for inst in counted:
        if inst["spare_group"] is not None:
            continue
        judged += 1
        x = inst["x"] + inst["w"] / 2
        y = inst["y"] + inst["h"] / 2
        group, distance = min(((name, distance_to_box(x, y, b)) for name, b in boxes.items()), key=lambda pair: pair[1])
        if distance > SPARE_REACH:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, inst, group)
    if judged == 0:
        report.item(False, "spare reach", "no cell other than spares to judge")
        return
    distance, inst, group = worst
    report.item(beyond == 0, "spare reach",
                f"worst {inst['name']} at ({inst['x'] + inst['w'] / 2:.1f}, {inst['y'] + inst['h'] / 2:.1f}) is "
                f"{distance:.1f} um from group {group} (at most {SPARE_REACH:g}); {beyond} of {judged} cells beyond; "
                f"distance from the cell's centre to the group's bounding box, largest box "
                f"{spread[2] - spread[0]:.1f} x {spread[3] - spread[1]:.1f} um; judged: every counted cell but the spares",
                worst_um=round(distance, 2), worst_instance=inst["name"], beyond=beyond)


def check_rounding_group(report, counted):
    """The cluster's group beside the requantizer's rounding registers."""
    boxes = group_boxes(spare_groups(counted))
    registers = {}
    for inst in counted:
        found = ROUNDING_REGISTER.search(inst["name"])
        if found:
            registers[found.group(1)] = inst
    lacking = [name for name in ("guard", "lsb", "sticky") if name not in registers]
    if lacking or ROUNDING_GROUP not in boxes:
        report.item(False, "rounding spare group", f"group {ROUNDING_GROUP} {'found' if ROUNDING_GROUP in boxes else 'missing'}; "
                    f"registers missing: {', '.join('u_requantizer/rq_' + name for name in lacking) or 'none'}")
        return
    distances = []
    nearest_elsewhere = []
    for name, inst in registers.items():
        x = inst["x"] + inst["w"] / 2
        y = inst["y"] + inst["h"] / 2
        ranked = sorted((distance_to_box(x, y, b), group) for group, b in boxes.items())
        distances.append(f"rq_{name} {distance_to_box(x, y, boxes[ROUNDING_GROUP]):.1f} um")
        if ranked[0][1] != ROUNDING_GROUP:
            nearest_elsewhere.append(f"rq_{name} (nearest {ranked[0][1]})")
    report.item(not nearest_elsewhere, "rounding spare group",
                f"group {ROUNDING_GROUP} is the nearest to the requantizer's rounding registers: " + ", ".join(distances)
                if not nearest_elsewhere else "another group is nearer for " + ", ".join(nearest_elsewhere))


def check_utilization(report, layout, level, cell_area, placed):
    core = layout["core"]
    macro_area = 0.0
    for macro in layout["macros"]:
        inside = clipped(macro["box"], core)
        if inside:
            macro_area += area(inside)
    free = area(core) - macro_area
    if free <= 0:
        report.item(False, "utilization", f"no core area left beside {macro_area:.1f} um2 of macros")
        return
    taps = sum(1 for inst in placed if inst["class"] == "tap")
    utilization = 100.0 * cell_area / free
    detail = (f"{utilization:.1f}%: {cell_area:.1f} um2 of placed cells (fill and decap left out, {taps} taps counted) "
              f"over {free:.1f} um2 of core less macros")
    if level not in UTILIZATION_TARGET:
        report.item(None, "utilization", detail + "; the top has no target, report only", utilization_pct=round(utilization, 2))
        return
    target = UTILIZATION_TARGET[level]
    report.item(abs(utilization - target) <= UTILIZATION_TOLERANCE + EPSILON, "utilization",
                f"{detail} (target {target:g}% on the routed database, accepted within {plural(UTILIZATION_TOLERANCE, 'point')})",
                utilization_pct=round(utilization, 2))


def check_hold_cells(report, layout):
    """HB delay cells serve hold repair alone."""
    cells = layout["hold_cells"]
    scope = plural(len(cells), "HB cell")

    def example(cell):
        return f"{cell['name']} ({cell['master']}, {cell['input_net']} to {cell['output_net']}, {plural(cell['loads'], 'load')})"

    fanout = sorted((cell for cell in cells if cell["loads"] > 1), key=lambda cell: -cell["loads"])
    report.item(not fanout, "delay cell fanout",
                f"{scope}, each drives at most one load" if not fanout else
                f"{len(fanout)} of {scope} drive more than one load, most {example(fanout[0])}",
                cells=len(cells), over=len(fanout))

    clock = [cell for cell in cells if cell["clock_net"]]
    if layout["clock_nets"] == 0:
        report.item(False, "delay cell clock", "the dump found no clock network, so HB cells cannot be judged on it")
    else:
        report.item(not clock, "delay cell clock",
                    f"none of {scope} on the {layout['clock_nets']} clock nets" if not clock else
                    f"{len(clock)} of {scope} on the clock network, e.g. {example(clock[0])}",
                    cells=len(clock))

    # a cell whose output reaches only scan data inputs delays a shift path, not
    # the reset, even where its input hangs on a reset net
    reset = [cell for cell in cells if cell["reset_tree"] and not cell["scan_link"]]
    scan_only = [cell for cell in cells if cell["reset_tree"] and cell["scan_link"]]
    if not layout["reset_sources"]:
        report.item(False, "delay cell reset", "the dump found no reset net, so HB cells cannot be judged on a reset tree")
    else:
        report.item(not reset, "delay cell reset",
                    f"none of {scope} on the {layout['reset_nets']} nets of the reset trees from "
                    f"{', '.join(layout['reset_sources'])}" if not reset else
                    f"{len(reset)} of {scope} on a reset tree: " + ", ".join(example(cell) for cell in reset[:4]),
                    cells=len(reset))
        if scan_only:
            report.item(None, "delay cell reset", f"{plural(len(scan_only), 'HB cell')} on a reset net "
                        f"{'drives' if len(scan_only) == 1 else 'drive'} only scan data inputs "
                        "(a shift path's hold), e.g. " + example(scan_only[0]))


def check_channels(report, layout):
    """Gaps at the top between facing partitions, keep-out and core edges."""
    partitions = [{"name": m["name"], "box": m["box"]} for m in layout["macros"] if m["master"] in PARTITIONS]
    keepouts = [b["box"] for b in layout["blockages"] if not b["soft"]]
    if not partitions:
        report.item(False, "channels", "no partition macro at the top")
        return
    if not keepouts:
        report.item(False, "channels", "no hard placement blockage for the keep-out at the top")
        return
    keepout_names = ["keep-out"] if len(keepouts) == 1 else [f"keep-out {i}" for i in range(len(keepouts))]
    objects = partitions + [{"name": name, "box": b} for name, b in zip(keepout_names, keepouts)]
    # every macro and blockage can stand between two faces
    obstacles = [m["box"] for m in layout["macros"]] + [b["box"] for b in layout["blockages"]]

    def clear(low, high, band, axis):
        """Nothing lies in the gap low..high along axis over band across it."""
        for b in obstacles:
            along = (b[0], b[2]) if axis == 0 else (b[1], b[3])
            across = (b[1], b[3]) if axis == 0 else (b[0], b[2])
            if overlap(along[0], along[1], low, high) > EPSILON and overlap(across[0], across[1], *band) > EPSILON:
                return False
        return True

    gaps = []
    for first in objects:
        for second in objects:
            a, b = first["box"], second["box"]
            if first is second or ("keep-out" in first["name"] and "keep-out" in second["name"]):
                continue
            # west to east, then south to north
            for axis in (0, 1):
                near, far = (a[2], b[0]) if axis == 0 else (a[3], b[1])
                band = (max(a[1], b[1]), min(a[3], b[3])) if axis == 0 else (max(a[0], b[0]), min(a[2], b[2]))
                if far < near - EPSILON or band[1] - band[0] <= EPSILON:
                    continue
                if clear(near, far, band, axis):
                    gaps.append((first["name"], second["name"], far - near))

    core = layout["core"]
    sides = {"west": (0, lambda b: b[0] - core[0], lambda b: (core[0], b[0])),
             "south": (1, lambda b: b[1] - core[1], lambda b: (core[1], b[1])),
             "north": (1, lambda b: core[3] - b[3], lambda b: (b[3], core[3])),
             "east": (0, lambda b: core[2] - b[2], lambda b: (b[2], core[2]))}
    east_region = []
    for part in partitions:
        b = part["box"]
        for side, (axis, width, span) in sides.items():
            band = (b[1], b[3]) if axis == 0 else (b[0], b[2])
            if side == "east":
                if b[2] >= max(other["box"][2] for other in partitions) - EPSILON:
                    east_region.append(f"{part['name']} {width(b):.1f} um")
            elif clear(*span(b), band, axis):
                gaps.append((part["name"], f"core {side} edge", width(b)))

    judged = 0
    for first, second, width in gaps:
        name = f"channel {first} to {second}"
        if frozenset((first, second)) in FLOORPLAN_CHANNELS:
            report.item(None, name, f"{width:.2f} um (judged by the floorplan check)", width_um=round(width, 3))
            continue
        judged += 1
        report.item(-EPSILON <= width <= CHANNEL_MAX + EPSILON, name, f"{width:.2f} um (0 to {CHANNEL_MAX:g} um)",
                    width_um=round(width, 3))
    if east_region:
        report.item(None, "east region", "eastern partitions to the core's east edge: " + ", ".join(east_region) +
                    "; the top's own logic and color buffers sit there, so it is not a plain channel")
    if judged == 0:
        report.item(False, "channels", "no channel found between partitions, keep-out and core edges")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--json", required=True, type=pathlib.Path, help="dump of flow/scripts/dump_layout.tcl")
    parser.add_argument("--out", type=pathlib.Path, help="report in JSON")
    args = parser.parse_args()

    report = Report()
    print(f"layout check of {args.level} on {args.json}")
    try:
        layout = load(args.json)
        if layout["design"] != args.level:
            raise InputError(f"the dump is of {layout['design']}, not {args.level}")
    except InputError as error:
        report.item(False, "input", str(error))
        layout = None

    if layout is not None:
        print(f"database {layout['database']}")
        placed = [inst for inst in layout["instances"] if inst["status"] in PLACED]
        unplaced = len(layout["instances"]) - len(placed)
        counted = [inst for inst in placed if inst["class"] == "cell"]
        cell_area = sum(inst["w"] * inst["h"] for inst in placed if inst["class"] in ("cell", "tap"))
        if unplaced:
            print(f"note: {unplaced} instances are not placed and are not counted")
        checks = [
            lambda: check_slvt(report, counted),
            lambda: check_spares(report, counted, cell_area),
            lambda: check_utilization(report, layout, args.level, cell_area, placed),
            lambda: check_hold_cells(report, layout),
        ]
        if args.level == "nsu_cluster":
            checks.append(lambda: check_rounding_group(report, counted))
        if args.level == "conure_nsu":
            checks.append(lambda: check_channels(report, layout))
        for check in checks:
            try:
                check()
            except Exception as error:  # a check that cannot run fails
                report.item(False, "check", f"could not run: {error!r}")

    verdict = "PASS" if report.failed == 0 else f"FAIL ({report.failed})"
    print(f"LAYOUT CHECK {verdict}")
    if args.out:
        args.out.write_text(json.dumps({"level": args.level, "input": str(args.json), "verdict": verdict.split()[0],
                                        "items": report.items}, indent=2) + "\n")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
