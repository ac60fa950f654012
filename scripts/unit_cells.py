#!/usr/bin/env python3
"""Cells and flops of a synthesized netlist by RTL unit, as a reStructuredText table.

Flops, clock gates and macros belong to the RTL unit that holds them. Yosys names a flop after its output net,
which may belong to the module that the flop drives, so each name is followed through the port connections of the
RTL to the module that assigns the net. Combinational cells lose their hierarchy in ABC, so each is given to the
unit of the nearest flop, clock gate, macro or pad that it feeds, counting logic levels through buffers as none.
Buffers (delay cells among them), ties, pads and SRAMs are not counted, as in the flow's own cell report."""

import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

UNITS = [
    ("u_link_rx", "``link_rx``"),
    ("u_fifo", "``async_fifo``"),
    ("u_dispatch", "``hit_dispatch`` with the trackers and edge tables"),
    ("g_stripe[0].u_builder", "``cluster_builder`` 0"),
    ("g_stripe[1].u_builder", "``cluster_builder`` 1"),
    ("g_stripe[2].u_builder", "``cluster_builder`` 2"),
    ("g_stripe[3].u_builder", "``cluster_builder`` 3"),
    ("u_merge", "``boundary_merge``"),
    ("u_centroid", "``centroid_pileup``"),
    ("u_hist", "``hist_engine``"),
    ("u_hist.g_bank", "``hist_bank`` x8"),
    ("u_framer", "``out_framer``"),
    ("u_spi", "``spi_slave``"),
    ("u_regs", "``reg_file``"),
    ("u_mbist", "``mbist_ctrl``"),
    ("gansu_core", "``gansu_core`` (reset synchronizers, soft resets, pin registers)"),
    ("gansu_roc", "``gansu_roc`` (logic in front of pads)"),
]


def platform_lib(name):
    path = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib", name)
    if not os.path.isfile(path):
        sys.exit(f"unit_cells: no Liberty file {path}")
    return path


def read_liberty(paths):
    """Pin directions and the sequential cells of each Liberty file."""
    directions = {}
    sequential = set()
    token = re.compile(r'\b(cell|pin|bus|direction|ff|latch|clock_gating_integrated_cell)\s*[(:]\s*"?([^")\s;]*)')
    for path in paths:
        cell = pin = None
        with open(path) as lib:
            for kind, value in token.findall(lib.read()):
                if kind == "cell":
                    cell = value
                    pin = None
                    directions.setdefault(cell, {})
                elif kind in ("pin", "bus"):
                    pin = value.split("[")[0]
                elif kind == "direction" and cell and pin:
                    directions[cell].setdefault(pin, value)
                elif kind in ("ff", "latch", "clock_gating_integrated_cell") and cell:
                    sequential.add(cell)
    return directions, sequential


def read_netlist(path):
    """Instances of a flat netlist as (master, name, [(pin, [nets])])."""
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
    instances = []
    for master, name, body in instance.findall(text):
        if master in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = []
        for pin, expression in connection.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                parts = expression[1:-1].split(",")
            else:
                parts = [expression]
            nets = []
            for part in parts:
                net = re.sub(r"\s+", "", part).lstrip("\\")
                if net and not re.match(r"\d+'[bhd]", net):
                    nets.append(net)
            pins.append((pin, nets))
        instances.append((master, name.lstrip("\\"), pins))
    return instances


class Module:
    """Ports, instances and generate blocks of one RTL module, enough to follow a net to its driver."""

    def __init__(self, name):
        text = open(os.path.join(ROOT, "rtl", name + ".sv")).read()
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = set(re.findall(r"^\s*input\s+(?:logic|wire)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)",
                                     text, re.M))
        self.outputs = set(re.findall(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)*(\w+)",
                                      text, re.M))
        self.instances = []
        parameters = r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"
        body = r"((?:[^()]|\((?:[^()]|\([^()]*\))*\))*)"
        token = re.compile(r"(for\s*\(\s*genvar\s+(\w+)[^)]*\)\s*)?\bbegin\b(\s*:\s*(\w+))?|\bend\b|"
                           r"^\s*(\w+)\s*" + parameters + r"\b(u_\w+)\s*\(" + body + r"\)\s*;", re.M)
        stack = []
        for match in token.finditer(text):
            if match.group(0).lstrip().startswith("end"):
                if stack:
                    stack.pop()
            elif match.group(6):
                connections = {}
                for port, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", match.group(7)):
                    connections[port] = expression.strip()
                scope = [(label, genvar) for label, genvar in stack if label]
                self.instances.append((match.group(5), match.group(6), scope, connections))
            else:
                stack.append((match.group(4), match.group(2)))


MODULES = {}


def module(name):
    if name not in MODULES:
        MODULES[name] = Module(name) if os.path.isfile(os.path.join(ROOT, "rtl", name + ".sv")) else None
    return MODULES[name]


def split_net(text):
    match = re.match(r"(\w+)((?:\[[^\]]*\])*)$", text.replace(" ", ""))
    if not match:
        return None, []
    return match.group(1), re.findall(r"\[([^\]]*)\]", match.group(2))


def evaluate(index, binding):
    for genvar, value in binding.items():
        index = re.sub(rf"\b{genvar}\b", str(value), index)
    if re.fullmatch(r"[\d+\-* ()]+", index):
        return str(eval(index))
    return None


def instance_key(scope, binding, name):
    parts = [f"{label}[{binding[genvar]}]" if genvar else label for label, genvar in scope]
    return ".".join(parts + [name])


def driver(current, net, indices):
    """Path of instances below current that drives a net, followed to the module that assigns it."""
    for master, name, scope, connections in current.instances:
        child = module(master)
        if child is None:
            continue
        for port, expression in connections.items():
            if port not in child.outputs:
                continue
            base, selects = split_net(expression)
            if base != net:
                continue
            binding = {}
            loop = [genvar for label, genvar in scope if genvar]
            rest = list(indices)
            if loop:
                if len(selects) < len(loop) or len(rest) < len(loop) or selects[:len(loop)] != loop:
                    continue
                binding = dict(zip(loop, rest[:len(loop)]))
                rest = rest[len(loop):]
            elif selects:
                rest = []
            key = instance_key(scope, binding, name)
            return [key] + driver(child, port, rest)
    return []


def resolve(current, parts):
    """Instance path of the logic that drives a hierarchical net name, or the input port that it enters by."""
    if len(parts) > 1:
        for master, name, scope, connections in current.instances:
            width = len(scope)
            if len(parts) <= width + 1:
                continue
            binding = {}
            matched = True
            for (label, genvar), part in zip(scope, parts[:width]):
                found = re.fullmatch(rf"{label}(?:\[(\d+)\])?", part)
                if not found or bool(genvar) != bool(found.group(1)):
                    matched = False
                    break
                if genvar:
                    binding[genvar] = found.group(1)
            if not matched or parts[width] != name:
                continue
            key = instance_key(scope, binding, name)
            child = module(master)
            if child is None:
                return ("here", [key])
            result = resolve(child, parts[width + 1:])
            if result[0] == "here":
                return ("here", [key] + result[1])
            port, indices = result[1], result[2]
            base, selects = split_net(connections.get(port, ""))
            if base is None:
                return ("here", [])
            values = [evaluate(select, binding) for select in selects]
            if None in values:
                return resolve_net(current, base, [])
            return resolve_net(current, base, values + indices)
        # a generate block without instances of its own
        return resolve(current, parts[1:])
    net, indices = split_net(parts[0])
    return resolve_net(current, net, indices)


def resolve_net(current, net, indices):
    if net in current.inputs:
        return ("input", net, indices)
    return ("here", driver(current, net, indices))


def unit_of(name):
    """Unit of a flop, clock gate or macro from its instance name."""
    name = name.split("$")[0]
    parts = re.findall(r"[^.\[]+(?:\[\d+\])*", name)
    result = resolve(module("gansu_roc"), parts)
    path = result[1] if result[0] == "here" else []
    if not path or path[0] != "u_core":
        return "gansu_roc"
    if len(path) == 1 or path[1] in ("u_core_reset", "u_rx_reset"):
        return "gansu_core"
    if path[1].startswith("g_stripe["):
        return path[1]
    if path[1] == "u_hist" and len(path) > 2 and path[2].startswith("g_bank["):
        return "u_hist.g_bank"
    return path[1]


def stat_total(path):
    """Cells of the synthesis report less buffers, ties, pads and SRAMs, and its flops."""
    cells = flops = 0
    total = None
    for line in open(path):
        match = re.match(r"\s+(\d+)\s+\S+\s+cells$", line) or re.match(r"\s+(\d+)\s+cells$", line)
        if match and total is None:
            total = int(match.group(1))
            continue
        match = re.match(r"\s+(\d+)\s+(?:\S+\s+)?-?\s*(\w+)$", line)
        if total is not None and match and match.group(2).startswith(("sg13g2_", "RM_")):
            count, master = int(match.group(1)), match.group(2)
            if re.match(r"sg13g2_(buf_|dlygate|tie|IOPad)|RM_", master):
                continue
            cells += count
            if re.match(r"sg13g2_s?df", master):
                flops += count
    if total is None:
        sys.exit(f"unit_cells: no cell count in {path}")
    return cells, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("stat", help="synthesis statistics of the same run, for the totals")
    parser.add_argument("--run", default="", help="run name for the caption")
    arguments = parser.parse_args()

    directions, sequential = read_liberty([platform_lib("sg13g2_stdcell_slow_1p08V_125C.lib"),
                                           platform_lib("sg13g2_io_slow_1p08V_3p0V_125C.lib"),
                                           platform_lib("RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"),
                                           platform_lib("RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib")])
    instances = read_netlist(arguments.netlist)

    # buffers are transparent, so their output nets join their input nets
    alias = {}
    for master, name, pins in instances:
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            pin = dict((pin, nets) for pin, nets in pins)
            alias[pin["X"][0]] = pin["A"][0]

    def through_buffers(net):
        while net in alias:
            net = alias[net]
        return net

    # sinks, counted cells and the driver of each net
    owner = {}
    flops = collections.Counter()
    counted = []
    driver_of = {}
    inputs_of = {}
    sinks = []
    for index, (master, name, pins) in enumerate(instances):
        if master not in directions:
            sys.exit(f"unit_cells: no Liberty cell {master}")
        pin_directions = directions[master]
        outputs = [through_buffers(net) for pin, nets in pins if pin_directions.get(pin) == "output" for net in nets]
        inputs = [through_buffers(net) for pin, nets in pins if pin_directions.get(pin) == "input" for net in nets]
        is_buffer = master.startswith(("sg13g2_buf_", "sg13g2_dlygate"))
        is_tie = master.startswith("sg13g2_tie")
        is_pad = master.startswith("sg13g2_IOPad")
        is_macro = master.startswith("RM_")
        if not is_buffer:
            for net in outputs:
                driver_of[net] = index
        if is_buffer or is_tie:
            continue
        if is_pad or is_macro or master in sequential:
            owner[index] = "gansu_roc" if is_pad else unit_of(name)
            sinks.append((name, index, inputs))
            if not (is_pad or is_macro):
                counted.append(index)
                if "GCLK" not in pin_directions:
                    flops[owner[index]] += 1
            continue
        inputs_of[index] = inputs
        counted.append(index)

    # nearest sink by logic levels, breadth first back from every sink
    queue = collections.deque()
    for name, index, inputs in sorted(sinks):
        queue.append((index, inputs))
    while queue:
        index, inputs = queue.popleft()
        for net in inputs:
            source = driver_of.get(net)
            if source is not None and source in inputs_of and source not in owner:
                owner[source] = owner[index]
                queue.append((source, inputs_of[source]))

    cells = collections.Counter(owner.get(index, "unattributed") for index in counted)
    total_cells, total_flops = stat_total(arguments.stat)
    if sum(cells.values()) != total_cells or sum(flops.values()) != total_flops:
        sys.exit(f"unit_cells: the netlist gives {sum(cells.values())} cells and {sum(flops.values())} flops, "
                 f"the report {total_cells} and {total_flops}")
    known = {key for key, label in UNITS}
    if set(cells) - known:
        sys.exit(f"unit_cells: cells outside the units: {sorted(set(cells) - known)}")

    run = f", run {arguments.run}" if arguments.run else ""
    print(f".. list-table:: Cells and flops by unit{run} (totals exact, split of combinational cells estimated)")
    print("   :header-rows: 1")
    print("   :widths: 60 20 20")
    print()
    print("   * - Unit")
    print("     - Cells")
    print("     - Flops")
    for key, label in UNITS:
        if cells[key] or flops[key]:
            print(f"   * - {label}")
            print(f"     - {cells[key]:,}")
            print(f"     - {flops[key]:,}")
    print("   * - total")
    print(f"     - {sum(cells.values()):,}")
    print(f"     - {sum(flops.values()):,}")


if __name__ == "__main__":
    main()
