#!/usr/bin/env python3
"""Every signal and clock net's wiring, detailed and special, lies on Metal1 to Metal5 and the vias between
them, on a routed database or DEF. Supply nets are left out, and so are the pad cells' own shapes and the
ports' bond-pad pins, which are not wiring."""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import ROOT
from own_check import CannotRun, Check, need_file, run_tool

SIGNAL_LAYERS = ("Metal1", "Metal5")


def layer_dump(path, folder):
    need_file(path, "layout")
    dump = os.path.join(folder, "layers.json")
    if os.path.exists(dump):
        os.remove(dump)
    env = dict(os.environ, CHECK_LAYOUT=os.path.abspath(path), CHECK_DUMP=os.path.abspath(dump),
               FLOW_OUT=os.environ.get("FLOW_OUT", "build/flow"))
    text = run_tool(["openroad", "-threads", "1", "-no_init", "-exit", os.path.join(ROOT, "scripts", "layer_dump.tcl")],
                    os.path.join(folder, "openroad.log"), 1200, env=env, cwd=ROOT)
    if "layers written" not in text:
        raise CannotRun(f"openroad wrote no layers for {path}")
    return json.load(open(dump))


def allowed_layers(tech_layers):
    """The routing layers from the lowest to the highest signal layer, with the cut layers between them."""
    names = [layer["name"] for layer in tech_layers if layer["type"] in ("ROUTING", "CUT")]
    for name in SIGNAL_LAYERS:
        if name not in names:
            raise CannotRun(f"the technology has no layer {name}")
    return set(names[names.index(SIGNAL_LAYERS[0]):names.index(SIGNAL_LAYERS[1]) + 1])


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", nargs="?", default="build/flow/final.odb", help="routed database or DEF")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default="build/checks/layers")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.out, exist_ok=True)
    check = Check("layer check", "layers_", arguments.pending, ["signal"])
    try:
        dump = layer_dump(arguments.layout, arguments.out)
        if not dump["needs_wiring"]:
            raise CannotRun(f"{arguments.layout} has no net that needs wiring")
        if dump["unrouted_count"]:
            raise CannotRun(f"{arguments.layout} is not routed ({dump['unrouted_count']} of {dump['needs_wiring']} "
                            f"nets that need wiring have none, e.g. {', '.join(dump['unrouted'][:5])})")
        allowed = allowed_layers(dump["tech_layers"])
        kinds = {layer["name"]: layer["type"] for layer in dump["tech_layers"]}
        order = list(kinds)
        problems = []
        for name in sorted(dump["layers"], key=order.index):
            layer = dump["layers"][name]
            if kinds[name] == "CUT":
                print(f"    {name:<10} {layer['nets']:>7} nets {layer['shapes']:>8} vias")
            else:
                print(f"    {name:<10} {layer['nets']:>7} nets {layer['shapes']:>8} segments {layer['length']:>12.1f} um")
            if name not in allowed:
                problems.append(f"{name} holds {count(layer['shapes'], 'shape')} of {count(layer['nets'], 'net')}: "
                                + ", ".join(layer["examples"][:5]))
        outside = sorted((name for name in dump["layers"] if name not in allowed), key=order.index)
        where = f"wiring on {', '.join(outside)}" if outside else f"all on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}"
        shapes = sum(layer["shapes"] for layer in dump["layers"].values())
        check.result("signal", problems, f"{dump['wired_nets']} of {dump['checked_nets']} signal and clock nets wired "
                                         f"(the others need none), {count(shapes, 'shape')}, {where} ({arguments.layout})")
    except (CannotRun, OSError, ValueError, KeyError) as error:
        check.result("signal", [f"cannot run: {error}"], "not checked")
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
