#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import json
import math
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 3.0
HIST_CHANNEL = 160.0
SPARE_SHARE = (2.0, 2.9)
SPARE_REACH = 150.0
GRID = 0.005
SIGNAL_LAYERS = ["Metal1", "Metal5"]
CHAIN_CLOCKS = ["clk", "clk", "rx_clk", "spi_sck"]
CHAIN_BALANCE = 0.05
FIRST_STAGE = re.compile(r"\.stage1(\\?\[\d+\\?\])?\$")
PENDING_PREFIX = "floorplan_"

SIDES = {
    "west": [r"rx_.*"],
    "east": [r"tx_.*"],
    "south": [r"spi_.*", r"rst_n", r"test_mode", r"scan_.*", r"bist_.*"],
    "north": [r"clk"],
}
SUPPLIES = {
    "north": {"vdd": 2, "vss": 2, "iovdd": 1, "iovss": 1},
    "south": {"vdd": 2, "vss": 2, "iovdd": 1, "iovss": 1},
    "east": {"vdd": 1, "vss": 1, "iovdd": 1, "iovss": 1},
    "west": {},
}


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width > 1e-6 and height > 1e-6


def pin_side(macro):
    """The kit's SRAMs have every signal pin on the south edge of the master."""
    return "south" if macro["orient"] in ("R0", "MY") else "north"


def on_grid(value):
    return abs(value / GRID - round(value / GRID)) < 1e-6


def read_pending(path):
    """The project's own rows, KEY and reason, whose key has no colon and names one of these checks."""
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except FileNotFoundError:
        return rows
    for line in lines:
        fields = line.split(None, 1)
        if not fields or fields[0].startswith("#") or ":" in fields[0] or not fields[0].startswith(PENDING_PREFIX):
            continue
        rows[fields[0][len(PENDING_PREFIX):]] = fields[1].strip() if len(fields) > 1 else ""
    return rows


class Check:
    def __init__(self, only, pending):
        self.only = only
        self.pending = pending
        self.failed = []
        self.open = []

    def wants(self, name):
        return not self.only or name in self.only

    def result(self, name, problems, figure):
        status = "FAIL" if problems else "PASS"
        if problems and name in self.pending:
            status = "OPEN"
        print(f"{status} {name}: {figure}")
        if status == "OPEN":
            print(f"    pending: {self.pending[name]}")
        for problem in problems[:20]:
            print(f"    {problem}")
        if len(problems) > 20:
            print(f"    ... {len(problems) - 20} more")
        if status == "FAIL":
            self.failed.append(name)
        if status == "OPEN":
            self.open.append(name)
        if not problems and name in self.pending:
            print(f"FAIL {name}: passes, so its pending row {PENDING_PREFIX}{name} must be removed")
            self.failed.append(name)

    def unknown_rows(self, names):
        for key in sorted(set(self.pending) - set(names)):
            print(f"FAIL pending: {PENDING_PREFIX}{key} names no check of this script")
            self.failed.append(f"{PENDING_PREFIX}{key}")


def check_utilization(layout):
    core = layout["core"]
    cells = sum(area(box) for box in layout["cells"])
    macros = sum(area(macro["box"]) for macro in layout["macros"])
    percent = 100.0 * (cells + macros) / area(core)
    problems = []
    if abs(percent - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"{percent:.1f}% is not within {UTILIZATION_TOLERANCE:g} points of {TARGET_UTILIZATION:g}%")
    figure = f"{percent:.1f}% ({cells / 1e6:.3f} mm2 of cells and {macros / 1e6:.3f} mm2 of SRAM in {area(core) / 1e6:.3f} mm2)"
    return problems, figure


def expected_halo(macro, settings):
    halo = {side: settings["halo_other"] for side in ("west", "south", "east", "north")}
    halo[pin_side(macro)] = settings["halo_pin_side"]
    return halo


def check_keepouts(layout):
    settings = layout["settings"]
    core = layout["core"]
    problems = []
    buckets = defaultdict(list)
    for box in layout["cells"] + layout["spares"]:
        for bx in range(int(box[0] // 100), int(box[2] // 100) + 1):
            for by in range(int(box[1] // 100), int(box[3] // 100) + 1):
                buckets[bx, by].append(box)
    for macro in layout["macros"]:
        box = macro["box"]
        halo = expected_halo(macro, settings)
        keepout = [box[0] - halo["west"], box[1] - halo["south"], box[2] + halo["east"], box[3] + halo["north"]]
        keepout = [max(keepout[0], core[0]), max(keepout[1], core[1]), min(keepout[2], core[2]), min(keepout[3], core[3])]
        intruders = set()
        for bx in range(int(keepout[0] // 100), int(keepout[2] // 100) + 1):
            for by in range(int(keepout[1] // 100), int(keepout[3] // 100) + 1):
                intruders.update(tuple(cell) for cell in buckets[bx, by] if overlap(cell, keepout))
        if intruders:
            problems.append(f"{macro['name']}: {len(intruders)} cells inside its keep-out, e.g. at {list(intruders)[0][:2]}")
        if not all(on_grid(value) for value in box):
            problems.append(f"{macro['name']}: {box} is off the {GRID} um manufacturing grid")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append(f"{macro['name']}: {box} is not inside the core {core}")
    for first, second in ((a, b) for i, a in enumerate(layout["macros"]) for b in layout["macros"][i + 1:]):
        if overlap(first["box"], second["box"]):
            problems.append(f"{first['name']} overlaps {second['name']}")
    return problems, f"{len(layout['macros'])} macros, pin side {settings['halo_pin_side']:g} um, elsewhere {settings['halo_other']:g} um"


def check_orientation(layout):
    """Each SRAM's pin edge must face another SRAM's pin edge across a channel."""
    problems = []
    macros = layout["macros"]
    for macro in macros:
        box, side = macro["box"], pin_side(macro)
        facing = None
        for other in macros:
            if other is macro or min(box[2], other["box"][2]) - max(box[0], other["box"][0]) <= 0:
                continue
            gap = box[1] - other["box"][3] if side == "south" else other["box"][1] - box[3]
            if gap > 0 and (facing is None or gap < facing[1]):
                facing = (other, gap)
        if facing is None:
            problems.append(f"{macro['name']} ({macro['orient']}): no SRAM across its pin edge ({side})")
            continue
        other, gap = facing
        if pin_side(other) == side:
            problems.append(f"{macro['name']} ({macro['orient']}) and {other['name']} ({other['orient']}): pins on the same side, "
                            f"so the {side} edge faces a macro's back across {gap:.1f} um")
        elif macro["master"].endswith("512x64_c2_bm_bist") and abs(gap - HIST_CHANNEL) > 1e-3:
            problems.append(f"{macro['name']}: histogram channel {gap:.2f} um, planned {HIST_CHANNEL:g}")
        elif gap < HIST_CHANNEL:
            problems.append(f"{macro['name']}: channel of {gap:.2f} um is narrower than {HIST_CHANNEL:g}")
    return problems, f"{len(macros)} SRAMs with pins facing a channel"


def side_of(box, die):
    center = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
    distances = {"west": center[0] - die[0], "east": die[2] - center[0], "south": center[1] - die[1], "north": die[3] - center[1]}
    return min(distances, key=distances.get)


def check_pads(layout):
    die = layout["die"]
    problems = []
    supplies = {side: defaultdict(int) for side in SIDES}
    ports = 0
    for pad in layout["pads"]:
        name = re.sub(r"^u_pad_", "", pad["name"])
        side = side_of(pad["box"], die)
        supply = re.fullmatch(r"(vdd|vss|iovdd|iovss)_\d+", name)
        if supply:
            supplies[side][supply.group(1)] += 1
            continue
        ports += 1
        wanted = [place for place, patterns in SIDES.items() if any(re.fullmatch(pattern, name) for pattern in patterns)]
        if wanted != [side]:
            problems.append(f"{name} is on the {side} row, planned {wanted or 'nowhere'}")
    for side, counts in SUPPLIES.items():
        if dict(supplies[side]) != {kind: count for kind, count in counts.items() if count}:
            problems.append(f"{side} row has supply pads {dict(supplies[side])}, planned {counts}")
    core_vdd = {side: supplies[side]["vdd"] for side in ("north", "south")}
    middle = (die[0] + die[2]) / 2
    for pad in layout["pads"]:
        if re.fullmatch(r"u_pad_v(dd|ss)_\d+", pad["name"]) and side_of(pad["box"], die) in ("north", "south"):
            if (pad["box"][0] + pad["box"][2]) / 2 > middle:
                problems.append(f"{pad['name']} stands in the east half of its row")
    clock = next((pad for pad in layout["pads"] if pad["name"] == "u_pad_clk"), None)
    north_banks = [macro["box"] for macro in layout["macros"] if macro["master"].endswith("512x64_c2_bm_bist")
                   and macro["box"][3] >= layout["core"][3] - 1e-3]
    if clock and len(north_banks) == 2:
        west, east = sorted(north_banks)
        center = (clock["box"][0] + clock["box"][2]) / 2
        if not west[2] <= center <= east[0]:
            problems.append(f"clk pad at x {center:.1f} is not over the gap {west[2]:.1f} to {east[0]:.1f} of stack A")
    return problems, f"{ports} signal pads, core supply pads north {core_vdd['north']} and south {core_vdd['south']} per rail"


def check_layers(layout, setup):
    problems = []
    stated = layout["settings"]["signal_layers"]
    if stated != SIGNAL_LAYERS:
        problems.append(f"the placed design routes signals on {stated[0]} to {stated[1]}")
    match = re.search(r"^set signal_layers \{(\S+) (\S+)\}", open(setup).read(), re.M)
    if not match:
        problems.append(f"{setup} does not set signal_layers")
    elif list(match.groups()) != SIGNAL_LAYERS:
        problems.append(f"{setup} routes signals on {match.group(1)} to {match.group(2)}")
    return problems, f"signals on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}"


def check_scan(layout):
    flops = layout["flops"]
    plain = [flop["name"] for flop in flops if flop.get("plain")]
    scan = {flop["name"]: flop for flop in flops if not flop.get("plain")}
    problems = [f"{name} was not replaced by a scan flop" for name in plain]
    problems += [f"{name} is reached by no clock" for name, flop in scan.items() if not flop["clock"]]
    following = {}
    for name, flop in scan.items():
        driver = flop["scan_in_driver"]
        if not driver:
            continue
        if driver in following:
            problems.append(f"{driver} drives the scan input of both {following[driver]} and {name}")
        following[driver] = name
    if not following:
        problems.append("chains are not stitched")
        return problems, f"{len(scan)} scan flops, chains not stitched"
    outputs = layout.get("scan_outputs", {})
    lengths = []
    seen = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        name = following.get(f"u_pad_scan_in_{index}")
        length, last, strangers = 0, None, 0
        while name in scan and name not in seen:
            seen.add(name)
            length += 1
            strangers += scan[name]["clock"] != clock
            last, name = name, following.get(name)
        lengths.append((clock, length))
        if not length:
            problems.append(f"scan_in[{index}] reaches no scan flop")
            continue
        if strangers:
            problems.append(f"chain {index} shifts on {clock} but holds {strangers} flops of other clocks")
        if outputs.get(f"scan_out_{index}") != last:
            problems.append(f"chain {index} ends at {last}, but scan_out[{index}] is driven by {outputs.get(f'scan_out_{index}') or 'nothing'}")
        if FIRST_STAGE.search(last):
            problems.append(f"chain {index} ends on the synchronizer first stage {last}")
    loose = [name for name in scan if name not in seen]
    problems += [f"{name} is on no chain" for name in loose[:20]]
    if len(loose) > 20:
        problems.append(f"{len(loose) - 20} more flops are on no chain")
    for clock in set(CHAIN_CLOCKS):
        sizes = [length for chain_clock, length in lengths if chain_clock == clock]
        if len(sizes) > 1 and max(sizes) and (max(sizes) - min(sizes)) / max(sizes) > CHAIN_BALANCE:
            problems.append(f"the {clock} chains hold {sizes} flops, more than {CHAIN_BALANCE:.0%} apart")
    figure = ", ".join(f"{clock} {length}" for clock, length in lengths)
    return problems, f"{len(scan)} scan flops in {len(CHAIN_CLOCKS)} chains ({figure})"


def check_spares(layout):
    cells = sum(area(box) for box in layout["cells"])
    spares = layout["spares"]
    share = 100.0 * sum(area(box) for box in spares) / cells if cells else 0.0
    groups = []
    for box in sorted(spares, key=lambda box: (box[1], box[0])):
        if groups and abs(groups[-1][1] - box[1]) < 1e-6 and abs(groups[-1][2] - box[0]) < 1e-3:
            groups[-1][2] = box[2]
        else:
            groups.append(list(box))
    centers = defaultdict(list)
    for group in groups:
        x, y = (group[0] + group[2]) / 2, (group[1] + group[3]) / 2
        centers[int(x // SPARE_REACH), int(y // SPARE_REACH)].append((x, y))
    keepouts = []
    for macro in layout["macros"]:
        box, halo = macro["box"], expected_halo(macro, layout["settings"])
        keepouts.append([box[0] - halo["west"], box[1] - halo["south"], box[2] + halo["east"], box[3] + halo["north"]])
    worst, where = 0.0, None
    for row in layout["rows"]:
        y = (row[1] + row[3]) / 2
        x = row[0] - 5.0
        while x + 5.0 <= row[2]:
            x += 5.0
            if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in keepouts):
                continue
            near = min((math.hypot(x - cx, y - cy) for bx in (-1, 0, 1) for by in (-1, 0, 1)
                        for cx, cy in centers[int(x // SPARE_REACH) + bx, int(y // SPARE_REACH) + by]), default=math.inf)
            if near > worst:
                worst, where = near, (round(x, 1), round(y, 1))
    problems = []
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        problems.append(f"spares are {share:.2f}% of the standard-cell area, planned 2%")
    if worst > SPARE_REACH:
        problems.append(f"the row site at {where} is {worst:.0f} um from the nearest spare group")
    return problems, f"{len(groups)} groups, {share:.2f}% of cell area, farthest free row site {worst:.0f} um away"


def density(layout, size=100.0):
    """Cell area over the free area of each bin, macros and their keep-outs taken out."""
    core = layout["core"]
    columns = int(math.ceil((core[2] - core[0]) / size))
    lines = int(math.ceil((core[3] - core[1]) / size))
    used = [[0.0] * columns for _ in range(lines)]
    blocked = [[0.0] * columns for _ in range(lines)]

    def spread(box, grid):
        for i in range(max(0, int((box[0] - core[0]) // size)), min(columns, int((box[2] - core[0]) // size) + 1)):
            for j in range(max(0, int((box[1] - core[1]) // size)), min(lines, int((box[3] - core[1]) // size) + 1)):
                x0, y0 = core[0] + i * size, core[1] + j * size
                width = min(box[2], x0 + size) - max(box[0], x0)
                height = min(box[3], y0 + size) - max(box[1], y0)
                if width > 0 and height > 0:
                    grid[j][i] += width * height

    for box in layout["cells"] + layout["spares"]:
        spread(box, used)
    for macro in layout["macros"]:
        halo = expected_halo(macro, layout["settings"])
        box = macro["box"]
        spread([box[0] - halo["west"], box[1] - halo["south"], box[2] + halo["east"], box[3] + halo["north"]], blocked)
    result = []
    for j in range(lines):
        for i in range(columns):
            free = min(size, core[2] - core[0] - i * size) * min(size, core[3] - core[1] - j * size) - blocked[j][i]
            if free > 0.25 * size * size:
                result.append((used[j][i] / free, core[0] + i * size, core[1] + j * size))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", default="build/flow/5_place.json", help="summary that the place stage writes")
    parser.add_argument("--setup", default="flow/gansu_roc/setup.tcl")
    parser.add_argument("--pending", default="signoff/pending", help="open items, one KEY and reason a row")
    parser.add_argument("--only", nargs="+", help="run only these checks")
    arguments = parser.parse_args()
    try:
        layout = json.load(open(arguments.layout))
    except (OSError, ValueError) as error:
        print(f"FAIL layout: {error}")
        return 1
    check = Check(arguments.only, read_pending(arguments.pending))
    runs = [
        ("utilization", lambda: check_utilization(layout)),
        ("keepouts", lambda: check_keepouts(layout)),
        ("orientation", lambda: check_orientation(layout)),
        ("pads", lambda: check_pads(layout)),
        ("layers", lambda: check_layers(layout, arguments.setup)),
        ("scan", lambda: check_scan(layout)),
        ("spares", lambda: check_spares(layout)),
    ]
    check.unknown_rows([name for name, run in runs])
    for name, run in runs:
        if check.wants(name):
            try:
                check.result(name, *run())
            except (KeyError, IndexError, TypeError, ValueError) as error:
                check.result(name, [f"cannot run: {error!r}"], "not checked")
    if check.wants("density") and layout.get("cells"):
        bins = density(layout)
        over = sorted((bin for bin in bins if bin[0] > 0.65), reverse=True)
        print(f"NOTE density: highest {max(bins)[0]:.0%} of 100 um bins, {len(over)} of {len(bins)} above 65%"
              + "".join(f"\n    {share:.0%} at ({x:.0f}, {y:.0f})" for share, x, y in over[:10]))
    if check.failed:
        print(f"floorplan check failed: {', '.join(check.failed)}")
        return 1
    if check.open:
        print(f"floorplan check open: {', '.join(check.open)} (pending)")
        return 0
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
