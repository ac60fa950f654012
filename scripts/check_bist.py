#!/usr/bin/env python3
"""BIST on every SRAM in a simulation of the final netlist: bist_done rises, bist_fail stays low and
BIST_PASS reads 0xFFF over SPI."""

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import ROOT, cell_models, pad_models, sram_models, verilator_build, verilator_lines, write_netlist
from own_check import CannotRun, Check, need_file, run_tool

ALL_SRAMS = 0x0FFF
BENCH_LINE = re.compile(r"BIST id ([0-9a-f]{4}) done (\d) cycles (\d+) fail (\d) status ([0-9a-f]{4}) pass ([0-9a-f]{4})$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/flow/final.odb", help="routed database to write as the netlist")
    parser.add_argument("--netlist", help="gate-level Verilog to simulate instead, such as build/flow/1_synth.v")
    parser.add_argument("--sram-model", help="Verilog that replaces the kit's model of the SRAMs it defines")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default="build/checks/bist")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.out, exist_ok=True)
    item = "synth" if arguments.netlist else "final"
    check = Check("bist check", "bist_", arguments.pending, ["final", "synth"])
    start = time.time()
    try:
        if arguments.netlist:
            netlist = need_file(arguments.netlist, "netlist")
        else:
            netlist = os.path.join(arguments.out, "netlist.v")
            write_netlist(arguments.odb, netlist, os.path.join(arguments.out, "openroad.log"))
        models = os.path.join(arguments.out, "models")
        os.makedirs(models, exist_ok=True)
        sources = [os.path.join(ROOT, "tests", "bist_tb.sv"), netlist, cell_models(models),
                   os.path.join(ROOT, "tests", "sg13g2_slgcp_1.v"), pad_models(models)] + sram_models(arguments.sram_model)
        # fire the edges of initial values, since spi_cs_n holds the SPI bit counter in reset from time zero
        # with spi_sck idle, and Verilator otherwise never applies that reset and keeps the random start state
        binary = verilator_build("bist_tb", sources + ["-I" + os.path.join(ROOT, "tests"), "--x-initial-edge"],
                                 arguments.out)
        text = run_tool([binary, "+verilator+rand+reset+2", "+verilator+seed+3"],
                        os.path.join(arguments.out, "simulation.log"), 600)
        lines, unknown = verilator_lines(text, "BIST ")
        problems = [f"unparsed simulator line: {line}" for line in unknown]
        results = [BENCH_LINE.match(line) for line in lines if line != "BIST DONE"]
        if "BIST DONE" not in lines or len(results) != 1 or not results[0]:
            problems.append("the bench did not finish or printed no result")
            figure = "no result"
        else:
            identifier, done, cycles, fail, status, passed = results[0].groups()
            status, passed = int(status, 16), int(passed, 16)
            if identifier != "4752":
                problems.append(f"ID reads {identifier}, so SPI does not work in this netlist")
            if done != "1":
                problems.append(f"bist_done did not rise in {cycles} cycles")
            if fail != "0":
                problems.append("bist_fail is high")
            if (status >> 4) & 3 != 1:
                problems.append(f"STATUS reads {status:04x}, its done and failed bits should be 01")
            if passed != ALL_SRAMS:
                missing = [bit for bit in range(12) if not passed >> bit & 1]
                problems.append(f"BIST_PASS reads {passed:03x}, no pass bit for SRAMs {missing} "
                                f"(bits 0 to 3 cluster SRAMs, 4 to 7 banks A0 to A3, 8 to 11 banks B0 to B3)")
            figure = f"BIST_PASS {passed:03x}, bist_fail {fail}, done after {cycles} cycles"
        source = arguments.netlist or arguments.odb
        check.result(item, problems, f"{figure} ({source}, {time.time() - start:.0f} s)")
    except (CannotRun, OSError, ValueError) as error:
        check.result(item, [f"cannot run: {error}"], "not checked")
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
