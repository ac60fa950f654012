#!/usr/bin/env python3
"""Four-state simulation of the chip in Icarus Verilog: after rst_n no control output is ever X or Z."""

import argparse
import itertools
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


def storage_cells():
    """The kit's flops and latches with their outputs, without the clock gates, whose output is a clock."""
    text = open(kit_path("sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")).read()
    cells = {}
    for block in re.split(r"(?=^module )", text, flags=re.M):
        match = re.match(r"module (\w+)", block)
        if not match or not re.search(r"^\s*ihp_(dff|latch)\w*\s*\(", block, re.M):
            continue
        outputs = [name.strip() for line in re.findall(r"^\s*output\s+([\w, ]+);", block, re.M) for name in line.split(",")]
        if "GCLK" not in outputs:
            cells[match.group(1)] = outputs
    if not cells:
        raise CannotRun("the kit's cell models define no flop")
    return cells


def delay_storage_outputs(netlist, output):
    """Icarus runs a zero-delay clock tree one buffer at a time, so a flop on a short branch can change
    its Q before a flop on a longer branch of the same edge has sampled it. Every flop and latch output
    gets a 10 ps delay, so that each clock edge reaches all its sinks before any data move."""
    cells = storage_cells()
    text = open(netlist).read()
    if "fourstate_q_" in text:
        raise CannotRun(f"{netlist} already holds names that the delayed copy would add")
    instance = re.compile(r"^(\s*(" + "|".join(map(re.escape, cells)) + r")\s+(?:\\\S+|\w+)\s*\()(.*?)(\);)", re.M | re.S)
    names = itertools.count()
    delayed = 0
    modules = []
    for module in re.split(r"(?=^module )", text, flags=re.M):
        wires = []
        assigns = []

        def pin(connection):
            net = connection.group(2).rstrip()
            name = f"fourstate_q_{next(names)}"
            wires.append(f"  wire {name};\n")
            assigns.append(f"  assign #0.01 {net} = {name};\n")
            return f".{connection.group(1)}({name})"

        def rewrite(match):
            outputs = r"\.(" + "|".join(cells[match.group(2)]) + r")\s*\(\s*((?:\\\S+\s*|[A-Za-z_][\w$]*)(?:\[\d+\])?)\s*\)"
            return match.group(1) + re.sub(outputs, pin, match.group(3)) + match.group(4)

        module = instance.sub(rewrite, module)

        # Icarus wants every net declared before its first use, so the new wires follow the header and the
        # delays go last
        if wires:
            header = re.search(r"^module\b.*?\);\n", module, re.S)
            end = module.rindex("endmodule")
            module = (module[:header.end()] + "".join(wires) + module[header.end():end] + "".join(assigns)
                      + module[end:])
            delayed += len(wires)
        modules.append(module)
    with open(output, "w") as out:
        out.write("`timescale 1ns/1ps\n" + "".join(modules))
    print(f"    {delayed} flop and latch outputs delayed by 10 ps in {output}")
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
        if arguments.odb or arguments.netlist:
            design = delay_storage_outputs(design, os.path.join(arguments.out, "netlist_delayed.v"))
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
