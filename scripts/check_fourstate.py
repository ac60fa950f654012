#!/usr/bin/env python3
"""Four-state simulation of the chip in Icarus Verilog: after rst_n no control output is ever X or Z."""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import ROOT, write_netlist
from own_check import CannotRun, Check, kit_path, need_file, platform_path, run_tool

CONTROL = ["tx_clk", "tx_valid", "tx_first", "spi_miso", "bist_done"]


def elaborate_rtl(folder):
    """Icarus cannot index multi-dimensional packed arrays with a variable, so the RTL goes through the
    synthesis front end (read_slang) and is written back as flat word-level Verilog, unsynthesized."""
    design = json.load(open(need_file(os.path.join(ROOT, "design.json"), "design file")))
    files = [need_file(os.path.join(ROOT, path), "RTL file") for path in design["files"]]
    views = [platform_path("lib", "sg13g2_stdcell_typ_1p20V_25C.lib"), platform_path("lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
             platform_path("lib", "RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"),
             platform_path("lib", "RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib")]
    output = os.path.join(folder, "gansu_roc_elaborated.v")
    script = os.path.join(folder, "elaborate.ys")
    with open(script, "w") as out:
        for view in views:
            out.write(f"read_liberty -lib {view}\n")
        out.write(f"read_slang --top {design['top']} --ignore-assertions {' '.join(files)}\n")
        out.write(f"hierarchy -check -top {design['top']}\nbwmuxmap\nwrite_verilog -noattr {output}\n")
    run_tool(["yosys", "-q", "-s", script], os.path.join(folder, "yosys.log"), 300)
    leftovers = sorted(set(re.findall(r"^\s+\\(\$\w+)\s", open(output).read(), re.M)))
    if leftovers:
        raise CannotRun(f"the elaborated RTL keeps internal cells that Icarus lacks: {', '.join(leftovers)}")
    return output


def judge(text):
    problems, figure = [], "no result"
    seen, unknowns, done = None, None, False
    for line in text.splitlines():
        if line.startswith("FOURSTATE X "):
            problems.append(line[len("FOURSTATE "):])
        elif line.startswith("FOURSTATE ERROR "):
            problems.append(line[len("FOURSTATE ERROR "):])
        elif line.startswith("FOURSTATE SEEN "):
            seen = dict(re.findall(r"(\w+) (\d+)", line[len("FOURSTATE SEEN "):]))
        elif re.fullmatch(r"FOURSTATE UNKNOWN \d+", line):
            unknowns = int(line.split()[-1])
        elif line == "FOURSTATE DONE":
            done = True
        elif re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(\w+\)", line) or not line.strip():
            continue
        else:
            problems.append(f"unparsed simulator line: {line}")
    if not done or seen is None or unknowns is None:
        problems.append("the bench did not finish")
        return problems, figure
    if unknowns:
        problems.append(f"{unknowns} samples with an unknown control output")
    for name in CONTROL:
        if int(seen.get(name, 0)) == 0:
            problems.append(f"{name} never rose, so the run did not exercise it")
    figure = f"{unknowns} unknown samples; rises seen: " + ", ".join(f"{name} {seen.get(name, 0)}" for name in CONTROL)
    return problems, figure


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", help="gate-level Verilog of gansu_roc instead of the RTL")
    parser.add_argument("--odb", help="database to write as the netlist instead of the RTL")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default="build/checks/fourstate")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.out, exist_ok=True)
    item = "netlist" if arguments.netlist or arguments.odb else "rtl"
    check = Check("four-state check", "fourstate_", arguments.pending, ["rtl", "netlist"])
    start = time.time()
    try:
        if arguments.odb:
            design = os.path.join(arguments.out, "netlist.v")
            write_netlist(arguments.odb, design, os.path.join(arguments.out, "openroad.log"))
        elif arguments.netlist:
            design = need_file(arguments.netlist, "netlist")
        else:
            design = elaborate_rtl(arguments.out)
        stdcell = kit_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")
        sources = [os.path.join(ROOT, "tests", "fourstate_tb.sv"), design,
                   kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x48_c2_bm_bist.v"),
                   kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
                   kit_path("sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
                   kit_path("sg13g2_io", "verilog", "sg13g2_io.v"), stdcell,
                   kit_path("sg13g2_stdcell", "verilog", "sg13g2_udp.v")]
        image = os.path.join(arguments.out, "fourstate.vvp")
        run_tool(["iverilog", "-g2012", "-DFUNCTIONAL", "-I", os.path.join(ROOT, "tests"), "-s", "fourstate_tb",
                  "-o", image] + sources, os.path.join(arguments.out, "iverilog.log"), 600)
        text = run_tool(["vvp", "-n", image], os.path.join(arguments.out, "simulation.log"), 900)
        problems, figure = judge(text)
        source = arguments.odb or arguments.netlist or "RTL"
        check.result(item, problems, f"{figure} ({source}, {time.time() - start:.0f} s)")
    except (CannotRun, OSError, ValueError, KeyError) as error:
        check.result(item, [f"cannot run: {error}"], "not checked")
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
