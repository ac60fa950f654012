#!/usr/bin/env python3
"""Decap cells fill at least half of the filler space (decap area over decap and plain fill area) on a
routed and filled database."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import area
from gate_models import ROOT
from layout_dump import layout_dump
from own_check import CannotRun, Check

DECAP_SHARE = 0.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", default="build/flow/final.odb", help="routed database or DEF")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default="build/checks/decap")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.out, exist_ok=True)
    check = Check("decap check", "decap_", arguments.pending, ["share"])
    try:
        layout = layout_dump(arguments.layout, arguments.out, ROOT)
        if not layout["signal_nets"] or layout["routed_nets"] < layout["signal_nets"]:
            raise CannotRun(f"{arguments.layout} is not routed ({layout['routed_nets']} of {layout['signal_nets']} "
                            f"signal nets have wiring)")
        decap = sum(area(box) for box in layout["decap"])
        fill = sum(area(box) for box in layout["fill"])
        if decap + fill <= 0.0:
            raise CannotRun(f"{arguments.layout} holds no filler or decap cells, so it is not filled")
        share = decap / (decap + fill)
        problems = [] if share >= DECAP_SHARE else [f"decap fills {share:.1%} of the filler space, below {DECAP_SHARE:.0%}"]
        check.result("share", problems, f"{share:.1%} of {decap + fill:.0f} um2 of filler space, "
                                        f"{len(layout['decap'])} decap and {len(layout['fill'])} fill cells ({arguments.layout})")
    except (CannotRun, OSError, ValueError, KeyError) as error:
        check.result("share", [f"cannot run: {error}"], "not checked")
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
