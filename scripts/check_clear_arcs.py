#!/usr/bin/env python3
"""Setup and hold from spi_cs_n through the clear pins of the SPI registers to every data pin that they feed, in
each mode at each corner, on the hand-off netlist and SPEF, or on a placed database with estimated wires. OpenSTA
follows a clear-to-output arc only with sta_preset_clear_arcs_enabled set, which sign-off timing leaves at 0, so
these paths are timed here alone."""

import argparse
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import CORNERS, DESIGN, MODES, kit_lefs, kit_views, linked_netlist, session, tool_messages
from gate_models import ROOT
from own_check import CannotRun, Check, need_file, platform_path

# the edge-32 capture of a write, which must see its data before spi_cs_n clears the frame
CAPTURE = ("wr_toggle", "wr_addr", "wr_data")

PATH_LINE = re.compile(r"^CLEAR PATH (min|max) (\S+) (\S+)$", re.M)
COUNT_LINE = re.compile(r"^CLEAR PATHS (min|max) (\d+)$", re.M)


def design_reads(views, odb, corner):
    """The hand-off netlist with its SPEF, or a database with wires estimated from placement."""
    if odb:
        lefs = "\n".join(f"read_lef {lef}" for lef in kit_lefs())
        libs = "\n".join(f"read_liberty {lib}" for lib in kit_views(corner))
        return (f"{lefs}\n{libs}\nread_db {os.path.abspath(need_file(odb, 'database'))}\n"
                f"source {platform_path('setRC.tcl')}\nestimate_parasitics -placement")
    netlist = os.path.join(views, f"{DESIGN}.v")
    spef = os.path.abspath(need_file(os.path.join(views, f"{DESIGN}_{corner}.spef"), "SPEF"))
    return f"{linked_netlist(netlist, corner)}\nread_spef {spef}"


def clear_paths(design, mode, corner, extra_sdc, out):
    """Worst path to each endpoint, by min and max, as {kind: [(slack, endpoint)]}."""
    extra = "".join(f"source {os.path.abspath(need_file(path, 'SDC'))}\n" for path in extra_sdc)
    text = session("openroad", f"{mode}_{corner}", f"""{design}
set ::clock_tree_built 1
read_sdc constraints/{mode}.sdc
{extra}set sta_preset_clear_arcs_enabled 1

foreach kind {{min max}} {{
  set paths [find_timing_paths -path_delay $kind -from [get_ports spi_cs_n] -to [all_registers -data_pins] \\
    -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {{
    puts "CLEAR PATH $kind [get_full_name [get_property $path endpoint]] [get_property $path slack]"
  }}
  puts "CLEAR PATHS $kind [llength $paths]"
}}
report_checks -path_delay min -from [get_ports spi_cs_n] -to [all_registers -data_pins] -format full_clock_expanded \\
  -fields {{slew cap input}} -digits 3""", out)
    problems = tool_messages(text)
    paths = {"min": [], "max": []}
    for kind, endpoint, slack in PATH_LINE.findall(text):
        try:
            paths[kind].append((float(slack), endpoint))
        except ValueError:
            problems.append(f"unparsed slack {slack} at {endpoint}")
    counts = dict((kind, int(number)) for kind, number in COUNT_LINE.findall(text))
    for kind in paths:
        if counts.get(kind) != len(paths[kind]):
            raise CannotRun(f"{mode} {corner}: {kind} paths counted {counts.get(kind)}, {len(paths[kind])} read")
    return problems, paths


def judge(mode, corner, result):
    problems, paths = result
    if mode == "shift":
        # test_mode selects rst_n as the frame reset, so spi_cs_n reaches no clear pin
        if paths["min"] or paths["max"]:
            problems.append(f"{len(paths['min'])} paths from spi_cs_n through clear arcs, where test_mode should block them")
        return problems, "no path from spi_cs_n through a clear pin, as test_mode selects rst_n"
    if not paths["min"] or not paths["max"]:
        return problems + ["no path from spi_cs_n through a clear pin"], "no paths"
    captured = [endpoint for _, endpoint in paths["min"] if any(name in endpoint for name in CAPTURE)]
    if not captured:
        problems.append(f"no path reaches the write capture ({', '.join(CAPTURE)})")
    figures = []
    for kind, what in (("min", "hold"), ("max", "setup")):
        ordered = sorted(paths[kind])
        for slack, endpoint in ordered:
            if slack < 0:
                problems.append(f"{what} {slack:+.3f} ns at {endpoint}")
        worst_capture = min((slack for slack, endpoint in ordered if any(name in endpoint for name in CAPTURE)),
                            default=None)
        figures.append(f"{what} {ordered[0][0]:+.3f} ns at worst ({ordered[0][1]})"
                       + (f", {worst_capture:+.3f} ns at the write capture" if worst_capture is not None else ""))
    return problems, f"{len(paths['min'])} endpoints, " + "; ".join(figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/flow/handoff", help="folder of the hand-off views")
    parser.add_argument("--odb", help="a database after the clock tree, timed with estimated wires instead")
    parser.add_argument("--extra-sdc", nargs="*", default=[], help="constraints read after each mode's SDC")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default="build/checks/clear_arcs")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.out, exist_ok=True)
    items = [f"{mode}_{corner}" for mode in MODES for corner in CORNERS]
    check = Check("clear-arc check", "clear_", arguments.pending, items)

    def run(item):
        mode, corner = item.split("_", 1)
        try:
            design = design_reads(arguments.views, arguments.odb, corner)
            return judge(mode, corner, clear_paths(design, mode, corner, arguments.extra_sdc, arguments.out))
        except (CannotRun, OSError) as error:
            return [f"cannot run: {error}"], "not checked"

    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(run, items))
    for item, (problems, figure) in zip(items, results):
        check.result(item, problems, figure)
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
