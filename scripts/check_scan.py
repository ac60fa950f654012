#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a placed or final netlist and see it at scan_out after
exactly the chain's length."""

import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import ROOT, cell_models, pad_models, sram_models, verilator_build, verilator_lines, write_netlist
from own_check import CannotRun, Check, need_file, run_tool

CLOCK_CODES = {"clk": 0, "rx_clk": 1, "spi_sck": 2}
SPECIFIED_CLOCKS = ["clk", "clk", "rx_clk", "spi_sck"]
BENCH_LINE = re.compile(r"SCAN chain (\d+) clock (\d+) length (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$")


def trace_chains(layout):
    """Each chain from its scan_in pad through the scan inputs, as the summary records them."""
    scan = {flop["name"]: flop for flop in layout["flops"] if not flop.get("plain")}
    following = {}
    for name, flop in scan.items():
        if flop["scan_in_driver"]:
            following[flop["scan_in_driver"]] = name
    chains = []
    for index in range(len(layout["scan_outputs"])):
        name = following.get(f"u_pad_scan_in_{index}")
        length, last, clocks, seen = 0, None, set(), set()
        while name in scan and name not in seen:
            seen.add(name)
            length += 1
            clocks.add(scan[name]["clock"])
            last, name = name, following.get(name)
        chains.append({"length": length, "last": last, "clocks": sorted(clocks),
                       "scan_out": layout["scan_outputs"].get(f"scan_out_{index}")})
    return chains


def logged_chains(log):
    text = open(need_file(log, "flow log")).read()
    found = re.findall(r"^scan chain (\d+) on (\S+): (\d+) flops$", text, re.M)
    if not found:
        raise CannotRun(f"{log} has no 'scan chain' lines")
    return {int(index): (clock, int(length)) for index, clock, length in found}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/flow/5_place.odb", help="placed or final database")
    parser.add_argument("--log", default="build/flow/5_1_global_place.log", help="flow log that stitched the chains")
    parser.add_argument("--chains", help="JSON list of {clock, length} to expect instead of the traced chains")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default="build/checks/scan")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.out, exist_ok=True)
    check = Check("scan check", "scan_", arguments.pending, ["shift", "pins"])
    start = time.time()
    try:
        netlist = os.path.join(arguments.out, "netlist.v")
        summary = os.path.join(arguments.out, "layout.json")
        write_netlist(arguments.odb, netlist, os.path.join(arguments.out, "openroad.log"), summary)
        layout = json.load(open(summary))
        traced = trace_chains(layout)
        logged = logged_chains(arguments.log)
        if not traced:
            raise CannotRun(f"{arguments.odb} has no scan_out pads")

        problems = []
        for index, chain in enumerate(traced):
            if not chain["length"]:
                problems.append(f"chain {index}: scan_in[{index}] reaches no scan flop")
                continue
            if len(chain["clocks"]) != 1:
                problems.append(f"chain {index}: flops of clocks {chain['clocks']}")
            if chain["last"] != chain["scan_out"]:
                problems.append(f"chain {index}: ends at {chain['last']}, but scan_out[{index}] is driven by {chain['scan_out']}")
            if index not in logged:
                problems.append(f"chain {index}: not in the flow log")
            elif logged[index] != (chain["clocks"][0], chain["length"]):
                problems.append(f"chain {index}: traced {chain['clocks'][0]} {chain['length']}, logged {logged[index][0]} {logged[index][1]}")

        if arguments.chains:
            expected = [(item["clock"], item["length"]) for item in json.load(open(need_file(arguments.chains, "chain file")))]
        else:
            expected = [(chain["clocks"][0] if len(chain["clocks"]) == 1 else "", chain["length"]) for chain in traced]
        if len(expected) != len(traced):
            problems.append(f"{len(expected)} chains expected, {len(traced)} scan_out pads in the netlist")
        # a chain with nothing to shift gets a clock code that the bench never pulses
        plusargs = []
        for index, (clock, length) in enumerate(expected[:len(traced)]):
            code = CLOCK_CODES.get(clock, len(CLOCK_CODES))
            if code == len(CLOCK_CODES) or length < 1:
                problems.append(f"chain {index}: nothing to shift ({clock or 'no clock'}, {length} flops)")
                code, length = len(CLOCK_CODES), 1
            plusargs += [f"+clock{index}={code}", f"+length{index}={length}"]

        models = os.path.join(arguments.out, "models")
        os.makedirs(models, exist_ok=True)
        sources = [os.path.join(ROOT, "tests", "scan_tb.sv"), netlist, cell_models(models),
                   os.path.join(ROOT, "tests", "sg13g2_slgcp_1.v"), pad_models(models)] + sram_models()
        binary = verilator_build("scan_tb", sources, arguments.out)
        text = run_tool([binary, "+verilator+rand+reset+2", "+verilator+seed+1"] + plusargs,
                        os.path.join(arguments.out, "simulation.log"), 300)
        lines, unknown = verilator_lines(text, "SCAN ")
        problems += [f"unparsed simulator line: {line}" for line in unknown]
        if "SCAN DONE" not in lines:
            problems.append("the bench did not finish")
        results = {}
        for line in lines:
            match = BENCH_LINE.match(line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif line != "SCAN DONE":
                problems.append(f"bench: {line}")
        figures = []
        for index in range(len(traced)):
            if index not in results:
                problems.append(f"chain {index}: no result from the bench")
                continue
            clock, length, compared, mismatches, first = results[index]
            if clock < len(CLOCK_CODES) and compared < 64:
                problems.append(f"chain {index}: only {compared} bits compared at scan_out[{index}]")
            elif mismatches:
                problems.append(f"chain {index}: {mismatches} of {compared} bits wrong at scan_out[{index}] after {length} "
                                f"shifts, the first after edge {first}")
            figures.append(f"{expected[index][0] or '-'} {length if clock < len(CLOCK_CODES) else 0}")
        check.result("shift", problems, f"{len(traced)} chains ({', '.join(figures)}) on {arguments.odb}, "
                                        f"{time.time() - start:.0f} s")

        pins = [f"scan_in[{index}] shifts on {chain['clocks']}, the specification (Modes) puts {clock} there"
                for index, (chain, clock) in enumerate(zip(traced, SPECIFIED_CLOCKS)) if chain["clocks"] != [clock]]
        if len(traced) != len(SPECIFIED_CLOCKS):
            pins.append(f"{len(traced)} chains, the specification has {len(SPECIFIED_CLOCKS)}")
        check.result("pins", pins, "chain clocks " + ", ".join(f"{index} {'/'.join(chain['clocks']) or '-'}"
                                                              for index, chain in enumerate(traced)))
    except (CannotRun, OSError, ValueError, KeyError, IndexError, TypeError) as error:
        check.result("shift", [f"cannot run: {error}"], "not checked")
        check.result("pins", [f"cannot run: {error}"], "not checked")
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
