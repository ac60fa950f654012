#!/usr/bin/env python3
"""Spare-cell groups total at least 2% of the standard-cell area, and every row site lies within 150 um of
a group, measured with the floorplan check's own code on the database given."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import area, check_spares
from gate_models import ROOT
from layout_dump import layout_dump
from own_check import CannotRun, Check

SPARE_SHARE = 2.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", default="build/flow/5_place.odb", help="database or DEF")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default="build/checks/spares")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.out, exist_ok=True)
    check = Check("spare check", "spares_", arguments.pending, ["groups"])
    try:
        layout = layout_dump(arguments.layout, arguments.out, ROOT)
        if not layout["cells"]:
            raise CannotRun(f"{arguments.layout} has no standard cells")

        # filler and decap cells are not standard-cell area
        problems, figure = check_spares(layout)
        share = 100.0 * sum(area(box) for box in layout["spares"]) / sum(area(box) for box in layout["cells"])
        if share < SPARE_SHARE and not any(problem.startswith("spares are") for problem in problems):
            problems.insert(0, f"spares are {share:.2f}% of the standard-cell area, below {SPARE_SHARE:g}%")
        check.result("groups", problems, f"{figure} ({arguments.layout})")
    except (CannotRun, OSError, ValueError, KeyError) as error:
        check.result("groups", [f"cannot run: {error}"], "not checked")
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
