#!/usr/bin/env python3
"""Read-back of the hand-off views: each view is read once, in a fresh session of the tool that uses it."""

import argparse
import math
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gate_models import ROOT, cell_models, pad_models, sram_models, verilator_build
from own_check import CannotRun, Check, need_file, platform_path, run_tool

DESIGN = "gansu_roc"
MODES = ["func", "shift", "bist"]
CLOCKS = {"clk", "rx_clk", "spi_sck", "tx_clk"}
SUPPLIES = {"VDD", "VSS", "IOVDD", "IOVSS"}
SRAMS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# kit views of each corner (standard cells, pads, SRAMs) and the capacitance scale of its SPEF
CORNERS = {
    "slow_1p08V_125C": (["stdcell_slow_1p08V_125C", "io_slow_1p08V_3p0V_125C"], "slow_1p08V_125C", 1.12),
    "typ_1p20V_25C": (["stdcell_typ_1p20V_25C", "io_typ_1p2V_3p3V_25C"], "typ_1p20V_25C", 1.0),
    "fast_1p32V_m40C": (["stdcell_fast_1p32V_m40C", "io_fast_1p32V_3p6V_m40C"], "fast_1p32V_m55C", 0.88),
}

# Arcs that the functional model must time, as (pin, related clock, kind). The test pins are held by
# case analysis in that mode, and rst_n and bist_mode are asynchronous, so they need none.
LINK_INPUTS = [f"rx_data[{bit}]" for bit in range(16)] + ["rx_valid", "rx_first"]
LINK_OUTPUTS = [f"tx_data[{bit}]" for bit in range(16)] + ["tx_valid", "tx_first", "tx_clk"]
TIMED_ARCS = ([(pin, "rx_clk", kind) for pin in LINK_INPUTS for kind in ("setup", "hold")]
              + [(pin, "spi_sck", kind) for pin in ("spi_mosi", "spi_cs_n") for kind in ("setup", "hold")]
              + [(pin, "clk", "delay") for pin in LINK_OUTPUTS + ["bist_done", "bist_fail"]]
              + [("spi_miso", "spi_sck", "delay")])

# cells of the seal ring and of the fill on every layer that takes it
# Metal1 to Metal5 take the flow's own fill cells (flow/lib/metal_fill.py), or the kit's where it fills them
SEAL_AND_FILL = ["sealring_top", "Act_FILL_CELL", "GatP_FILL_CELL", "TM1_FILL_CELL", "TM2_FILL_CELL"] + \
    [f"(Met{layer}_[MS]_FILL_CELL|Metal{layer}_FILL_[0-9.]+x[0-9.]+)" for layer in range(1, 6)]

# gate-level runs of the chip testbench
BENCH_RUNS = ["spi", "latency"]


def kit_views(corner):
    cells, srams, _ = CORNERS[corner]
    return ([platform_path("lib", f"sg13g2_{name}.lib") for name in cells]
            + [platform_path("lib", f"{sram}_{srams}.lib") for sram in SRAMS])


def kit_lefs():
    return [platform_path("lef", name) for name in
            ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"] + [f"{s}.lef" for s in SRAMS]]


def session(tool, name, script, out, timeout=1200):
    """Run a Tcl script in a fresh openroad or sta session and return its log."""
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    path = os.path.join(folder, f"{tool}.tcl")
    with open(path, "w") as handle:
        handle.write(script + "\nputs \"SESSION DONE\"\nexit\n")
    if tool == "openroad":
        command = ["openroad", "-threads", "1", "-no_init", "-exit", path]
    else:
        command = ["sta", "-no_init", "-no_splash", "-exit", path]
    text = run_tool(command, os.path.join(folder, f"{tool}.log"), timeout, cwd=ROOT)
    if "SESSION DONE" not in text:
        raise CannotRun(f"{tool} stopped before the end of its script (log {folder}/{tool}.log)")
    return text


def tool_messages(text):
    """Warnings and errors of a session, which every read-back counts as failures. The kit has no timing
    view of the bond pad, which is layout only."""
    return [line.strip() for line in text.splitlines() if re.match(r"\s*(\[(WARNING|ERROR)|(Warning|Error)( \d+)?:)", line)
            and "LEF master bondpad_70x70 has no liberty cell" not in line]


def netlist_ports(path):
    """Port bits of the top module, by direction, from the netlist's declarations."""
    text = open(need_file(path, "netlist"), errors="replace").read()
    start = re.search(rf"^module {DESIGN}\s*\(", text, re.M)
    end = text.find("\nendmodule", start.end()) if start else -1
    if end < 0:
        raise CannotRun(f"{path} holds no complete module {DESIGN}")
    ports = {}
    declarations = re.findall(r"^\s*((input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w\s,]+);)",
                              text[start.end():end], re.M)
    for _, direction, msb, lsb, names in declarations:
        for name in names.replace(",", " ").split():
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise CannotRun(f"{path} declares no ports of {DESIGN}")
    return ports, "\n".join(f"  {line[0]}" for line in declarations)


def compare_pins(what, seen, ports):
    problems = []
    missing = sorted(set(ports) - set(seen))
    extra = sorted(set(seen) - set(ports))
    if missing:
        problems.append(f"{len(missing)} ports of the netlist have no {what} pin: {', '.join(missing[:8])}")
    if extra:
        problems.append(f"{len(extra)} {what} pins are not ports of the netlist: {', '.join(extra[:8])}")
    for pin in sorted(set(seen) & set(ports)):
        if seen[pin] != ports[pin]:
            problems.append(f"{what} pin {pin} is {seen[pin]}, the netlist's port is {ports[pin]}")
    return problems


def check_gds(path, out):
    folder = os.path.join(out, "gds")
    os.makedirs(folder, exist_ok=True)
    script = os.path.join(folder, "read.py")
    with open(script, "w") as handle:
        handle.write("import pya\n"
                     "layout = pya.Layout()\n"
                     "layout.read(input)\n"
                     "for cell in layout.top_cells():\n"
                     "    box = cell.dbbox()\n"
                     "    print('GDS TOP', cell.name, box.left, box.bottom, box.right, box.top)\n"
                     "for cell in layout.each_cell():\n"
                     "    if 'seal' in cell.name or '_FILL_' in cell.name:\n"
                     "        print('GDS CELL', cell.name, cell.parent_cells())\n"
                     "print('GDS LAYERS', layout.layers())\n"
                     "print('GDS DONE')\n")
    text = run_tool(["klayout", "-zz", "-r", script, "-rd", f"input={os.path.abspath(need_file(path, 'GDS'))}"],
                    os.path.join(folder, "klayout.log"), 600)
    problems = [line for line in text.splitlines() if re.match(r"\s*(ERROR|Error)", line)]
    tops = re.findall(r"^GDS TOP (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    layers = re.search(r"^GDS LAYERS (\d+)$", text, re.M)
    if "GDS DONE" not in text or not layers:
        return problems + ["KLayout did not read the GDS to its end"], "not read", None
    if [top[0] for top in tops] != [DESIGN]:
        problems.append(f"top cells are {[top[0] for top in tops]}, not {DESIGN} alone")
        return problems, f"{len(tops)} top cells", None
    placed = {name for name, parents in re.findall(r"^GDS CELL (\S+) (\d+)$", text, re.M) if int(parents)}
    for needed in SEAL_AND_FILL:
        if not any(re.fullmatch(needed, name) for name in placed):
            problems.append(f"no placed cell matches {needed}, so the seal ring or a fill layer is missing")
    left, bottom, right, top = map(float, tops[0][1:])
    size = (right - left, top - bottom)
    return problems, f"top {DESIGN} {size[0]:.2f} x {size[1]:.2f} um on {layers.group(1)} layers" + \
        ("" if problems else ", with seal ring and fill"), size


def check_lef(path, ports, gds_size, out):
    text = session("openroad", "lef", f"""read_lef {kit_lefs()[0]}
read_lef {os.path.abspath(need_file(path, 'LEF'))}
set master [[ord::get_db] findMaster {DESIGN}]
if {{$master ne "NULL"}} {{
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "LEF MACRO [$master getType] [expr {{[$master getWidth] / double($unit)}}] [expr {{[$master getHeight] / double($unit)}}]"
  foreach term [$master getMTerms] {{
    set layers {{}}
    set shapes 0
    foreach pin [$term getMPins] {{
      foreach box [$pin getGeometry] {{
        incr shapes
        lappend layers [[$box getTechLayer] getName]
      }}
    }}
    puts "LEF PIN [$term getName] [$term getSigType] [$term getIoType] $shapes [lsort -unique $layers]"
  }}
}}""", out)
    problems = tool_messages(text)
    macro = re.search(r"^LEF MACRO (\S+) (\S+) (\S+)$", text, re.M)
    if not macro:
        return problems + [f"the LEF has no macro {DESIGN}"], "no macro", None
    kind, width, height = macro.group(1), float(macro.group(2)), float(macro.group(3))
    if kind != "BLOCK":
        problems.append(f"the macro's class is {kind}, not BLOCK")
    pins = {}
    supplies = set()
    for name, use, direction, shapes, layers in re.findall(r"^LEF PIN (\S+) (\S+) (\S+) (\d+) ?(.*)$", text, re.M):
        if int(shapes) == 0:
            problems.append(f"pin {name} has no shape")
        if use in ("POWER", "GROUND"):
            supplies.add(name)
            continue
        pins[name.replace("\\", "")] = direction.lower()
        if layers.split() != ["TopMetal2"]:
            problems.append(f"pin {name} lies on {layers or 'no layer'}, not on the bond pads' TopMetal2")
    if supplies != SUPPLIES:
        problems.append(f"supply pins are {sorted(supplies)}, not {sorted(SUPPLIES)}")
    problems += compare_pins("LEF", pins, ports)
    if gds_size and max(abs(width - gds_size[0]), abs(height - gds_size[1])) > 0.01:
        problems.append(f"the macro is {width:g} x {height:g} um and the GDS {gds_size[0]:g} x {gds_size[1]:g} um")
    return problems, f"macro {DESIGN} {width:g} x {height:g} um" + (", as the GDS" if gds_size else "") + \
        f", {len(pins)} signal and {len(supplies)} supply pins"


def liberty_wrapper(ports, declarations, folder):
    """A top that holds the chip as one cell, so that the timer builds the model's arcs."""
    names = sorted({re.sub(r"\[\d+\]$", "", port) for port in ports})
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    path = os.path.join(folder, "wrapper.v")
    with open(path, "w") as handle:
        handle.write(f"// generated by scripts/check_views.py from the netlist's ports\n"
                     f"module views_top ({', '.join(names)});\n{declarations}\n\n"
                     f"  {DESIGN} chip (\n{connections}\n  );\nendmodule\n")
    return path


def check_liberty(path, corner, ports, declarations, out):
    name = f"lib_{corner}"
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    path = os.path.abspath(need_file(path, "Liberty"))
    problems = []

    # OpenROAD reads it as a library cell
    text = session("openroad", name, f"""read_liberty {path}
foreach cell [get_lib_cells -quiet */{DESIGN}] {{
  foreach pin [get_lib_pins -of_objects $cell] {{
    puts "LIB PIN [get_property $pin name] [get_property $pin direction]"
  }}
}}""", out)
    problems += [f"openroad: {line}" for line in tool_messages(text)]
    pins = dict(re.findall(r"^LIB PIN (\S+) (\S+)$", text, re.M))
    if not pins:
        return problems + [f"openroad finds no cell {DESIGN} in the Liberty"], "no cell"
    buses = {name for name in pins if f"{name}[0]" in pins}
    supplies = SUPPLIES & set(pins)
    pins = {name: direction for name, direction in pins.items() if name not in buses | supplies}
    problems += compare_pins("Liberty", pins, ports)

    # OpenSTA times the cell inside a top of its own
    wrapper = liberty_wrapper(ports, declarations, folder)
    clocks = "\n".join(f"create_clock -name {clock} -period 10 [get_ports {clock}]" for clock in ("clk", "rx_clk", "spi_sck"))
    text = session("sta", name, f"""read_liberty {path}
read_verilog {os.path.abspath(wrapper)}
link_design views_top
{clocks}
set_load 5.0 [all_outputs]
set pairs {{}}
foreach edge [concat {{*}}[get_timing_edges -of_objects [get_cells chip]]] {{
  lappend pairs [list [get_full_name [$edge from_pin]] [get_full_name [$edge to_pin]]]
}}
foreach pair [lsort -unique $pairs] {{
  lassign $pair from to
  report_edges -from [get_pins $from] -to [get_pins $to]
}}""", out)
    problems += [f"sta: {line}" for line in tool_messages(text)]

    # report_edges prints each arc as "FROM -> TO ROLE" with a line of min:max delays per transition
    arcs = {}
    current = None
    for line in text.splitlines():
        header = re.match(r"^(\S+) -> (\S+) (\w.*)$", line)
        delays = re.match(r"^\s+\S -> \S (\S+):(\S+)$", line)
        if header:
            current = arcs.setdefault((header.group(1), header.group(2)), {}).setdefault(header.group(3).strip(), [])
        elif delays and current is not None:
            current += list(delays.groups())
    missing = []
    for pin, clock, kind in TIMED_ARCS:
        roles = arcs.get((clock, pin), {})
        found = [values for role, values in roles.items() if (kind in role if kind != "delay" else
                                                                not re.search(r"setup|hold", role))]
        if not found:
            missing.append(f"{kind} {clock} -> {pin}")
            continue
        for values in found:
            numbers = [float(value) if re.fullmatch(r"-?[0-9.]+(e-?\d+)?", value) else math.nan for value in values]
            if not numbers or any(math.isnan(value) for value in numbers) or (kind == "delay" and min(numbers) <= 0.0):
                problems.append(f"{kind} arc {clock} -> {pin} is not timed: {' '.join(values) or 'no delays'}")
    if missing:
        problems.append(f"{len(missing)} arcs are missing: {', '.join(missing[:6])}")
    count = sum(len(roles) for roles in arcs.values())
    return problems, f"cell {DESIGN} with {len(pins)} signal and {len(supplies)} supply pins, {count} arcs, " \
        f"{len(TIMED_ARCS) - len(missing)} of {len(TIMED_ARCS)} interface arcs timed"


def linked_netlist(netlist, corner):
    lefs = "\n".join(f"read_lef {lef}" for lef in kit_lefs())
    libs = "\n".join(f"read_liberty {lib}" for lib in kit_views(corner))
    return f"{lefs}\n{libs}\nread_verilog {os.path.abspath(netlist)}\nlink_design {DESIGN}"


def check_spef(path, corner, netlist, out):
    path = os.path.abspath(need_file(path, "SPEF"))
    problems = []
    with open(path, errors="replace") as handle:
        header = "".join(handle.readline() for _ in range(20))
    unit = re.search(r"^\*C_UNIT ([0-9.]+) PF", header, re.M)
    scale = CORNERS[corner][2]
    if not unit:
        problems.append("the SPEF header has no capacitance unit")
    elif abs(float(unit.group(1)) - scale) > 1e-6:
        problems.append(f"the capacitance unit is {unit.group(1)} pF, the {corner} rules scale it to {scale}")
    text = session("openroad", f"spef_{corner}", f"""{linked_netlist(netlist, corner)}
read_spef {path}
puts "SPEF NETS [llength [get_nets *]]"

# A driver without a load has no wire, and neither has a port's net, whose bond pad lies on its pad cell.
with_output_to_variable report {{report_parasitic_annotation -report_unannotated}}
foreach line [split $report "\n"] {{
  set name [string trim $line]
  if {{[regexp {{^Found (\d+) (partially )?unannotated}} $name -> count partial]}} {{
    puts "SPEF FOUND [expr {{$partial eq "" ? "unannotated" : "partial"}}] $count"
    continue
  }}
  if {{$name eq ""}} continue
  set pin [get_pins -quiet $name]
  if {{$pin eq ""}} {{
    puts "SPEF DRIVER $name [expr {{[llength [get_ports -quiet $name]] ? "port" : "unknown"}}]"
    continue
  }}
  set net [get_nets -quiet -of_objects $pin]
  if {{$net eq "" || $net eq "NULL"}} {{
    puts "SPEF DRIVER $name dangling"
  }} elseif {{[llength [get_ports -quiet [get_full_name $net]]]}} {{
    puts "SPEF DRIVER $name port"
  }} elseif {{![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}} {{
    puts "SPEF DRIVER $name dangling"
  }} else {{
    puts "SPEF DRIVER $name wired"
  }}
}}
""", out)
    problems += tool_messages(text)
    found = dict(re.findall(r"^SPEF FOUND (\w+) (\d+)$", text, re.M))
    drivers = re.findall(r"^SPEF DRIVER (\S+) (\w+)$", text, re.M)
    kinds = {kind: sum(1 for _, seen in drivers if seen == kind) for kind in ("dangling", "port", "wired", "unknown")}
    if set(found) != {"unannotated", "partial"} or int(found["unannotated"]) != len(drivers):
        problems.append("report_parasitic_annotation printed no counts, or a list that does not add up")
    elif int(found["partial"]):
        problems.append(f"{found['partial']} drivers are partially annotated")
    wired = [name for name, kind in drivers if kind in ("wired", "unknown")]
    if wired:
        problems.append(f"{len(wired)} drivers with loads have no parasitics: {', '.join(wired[:8])}")
    nets = re.search(r"^SPEF NETS (\d+)$", text, re.M)
    return problems, f"C_UNIT {unit.group(1) if unit else '?'} pF, {nets.group(1) if nets else '?'} nets; " \
        f"unannotated drivers: {kinds['dangling']} without load, {kinds['port']} on port nets, " \
        f"{kinds['wired'] + kinds['unknown']} others"


def sdc_session(name, netlist, reading, out):
    """Clocks, check_setup findings and worst slacks of the netlist under one SDC, without parasitics."""
    text = session("openroad", name, f"""{linked_netlist(netlist, 'slow_1p08V_125C')}
puts "SDC READ"
{reading}
puts "SDC CHECK"
check_setup -verbose
puts "SDC SLACK [worst_slack -max] [total_negative_slack -max] [worst_slack -min]"
foreach clock [all_clocks] {{
  puts "SDC CLOCK [get_property $clock full_name] [get_property $clock period] [get_property $clock is_propagated]"
}}
""", out)
    reading, checking = text.split("SDC READ", 1)[-1].split("SDC CHECK", 1)
    findings = [line.strip() for line in checking.splitlines() if line.strip() and not line.startswith(("SDC ", "SESSION"))]
    slack = re.search(r"^SDC SLACK (\S+) (\S+) (\S+)$", text, re.M)
    clocks = re.findall(r"^SDC CLOCK (\S+) (\S+) (\S+)$", text, re.M)
    return tool_messages(reading), findings, slack.groups() if slack else None, clocks


def check_sdc(path, mode, netlist, out):
    """The written SDC must read cleanly and time the netlist exactly as the mode's own constraints do."""
    path = os.path.abspath(need_file(path, "SDC"))
    messages, findings, slack, clocks = sdc_session(f"sdc_{mode}", netlist, f"read_sdc {path}", out)
    _, own_findings, own_slack, _ = sdc_session(f"sdc_{mode}_own", netlist,
                                                f"set ::clock_tree_built 1\nread_sdc constraints/{mode}.sdc", out)
    problems = list(messages)
    if findings != own_findings:
        problems.append("check_setup differs from the mode's own constraints: "
                        f"{sorted(set(findings) ^ set(own_findings))[:6]}")
    if not slack or not own_slack:
        problems.append("no slack was reported")
    elif any(abs(float(a) - float(b)) > 0.001 for a, b in zip(slack, own_slack)):
        problems.append("setup WNS, TNS and hold WNS are {:.3f}, {:.3f} and {:.3f} ns".format(*map(float, slack))
                        + ", under the mode's own constraints {:.3f}, {:.3f} and {:.3f} ns".format(*map(float, own_slack)))
    same = len(problems) == len(messages)
    if {clock for clock, _, _ in clocks} != CLOCKS:
        problems.append(f"clocks are {sorted(clock for clock, _, _ in clocks)}, not {sorted(CLOCKS)}")
    ideal = [clock for clock, _, propagated in clocks if propagated not in ("1", "true")]
    if ideal:
        problems.append(f"clocks not propagated: {', '.join(ideal)}")
    periods = ", ".join(f"{clock} {float(period):g}" for clock, period, _ in clocks)
    timing = "; without parasitics setup WNS {:.3f}, TNS {:.3f}, hold WNS {:.3f} ns".format(*map(float, slack)) if slack else ""
    return problems, f"clocks {periods} ns" + ("" if ideal else ", all propagated") + timing + \
        f", {len(findings)} check_setup lines" + (", as with the mode's own constraints" if same else "")


def check_netlist(netlist, out):
    folder = os.path.join(out, "netlist")
    models = os.path.join(folder, "models")
    os.makedirs(models, exist_ok=True)

    # the bond pads are layout only, and their pin is a load on the port
    bondpad = os.path.join(models, "bondpad_70x70.v")
    with open(bondpad, "w") as handle:
        handle.write("// generated by scripts/check_views.py\nmodule bondpad_70x70 (input pad);\nendmodule\n")
    sources = [os.path.join(ROOT, "tb", "gansu_roc_tb.sv"), os.path.abspath(netlist), cell_models(models),
               os.path.join(ROOT, "tests", "sg13g2_slgcp_1.v"), pad_models(models), bondpad]
    sources += sram_models(os.path.join(ROOT, "tb", "sram_models.sv"))
    binary = verilator_build("gansu_roc_tb", sources + ["-I" + ROOT, "-I" + os.path.join(ROOT, "tb")], folder, 1800)
    problems, results = [], []
    for run in BENCH_RUNS:
        text = run_tool([binary, f"+test={run}", "+verilator+rand+reset+2", "+verilator+seed+1"],
                        os.path.join(folder, f"{run}.log"), 600, cwd=ROOT)
        errors = [line for line in text.splitlines() if re.match(r"(ERROR|BENCH FAIL)", line)]
        passed = "BENCH PASS" in text.splitlines()
        if errors or not passed:
            problems += [f"{run}: {line}" for line in errors[:5]] or [f"{run}: the bench did not pass"]
        results.append(f"{run} {'passed' if passed and not errors else 'failed'}")
    return problems, ", ".join(results)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", default="build/flow/handoff", help="folder of the hand-off views")
    parser.add_argument("--only", nargs="*", help="items to check, such as lef or spef_typ_1p20V_25C")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", default="build/flow/handoff_check")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(arguments.out, exist_ok=True)
    views = arguments.views
    items = (["gds", "lef", "netlist"] + [f"lib_{corner}" for corner in CORNERS] + [f"spef_{corner}" for corner in CORNERS]
             + [f"sdc_{mode}" for mode in MODES])
    check = Check("view check", "views_", arguments.pending, items)
    unknown = sorted(set(arguments.only or []) - set(items))
    if unknown:
        print(f"FAIL no such item: {', '.join(unknown)}")
        return 1
    netlist = os.path.join(views, f"{DESIGN}.v")
    try:
        ports, declarations = netlist_ports(netlist)
    except (CannotRun, OSError) as error:
        ports, declarations = None, f"no ports: {error}"
    sizes = {}

    def run(item, function, *inputs):
        if arguments.only and item not in arguments.only:
            return
        start = time.time()
        try:
            if ports is None and item != "gds":
                raise CannotRun(f"the netlist gives no port list ({declarations})")
            problems, figure, *size = function(*inputs)
            if size and size[0]:
                sizes[item] = size[0]
            check.result(item, problems, f"{figure} ({time.time() - start:.0f} s)")
        except (CannotRun, OSError, ValueError) as error:
            check.result(item, [f"cannot run: {error}"], "not checked")

    out = arguments.out
    run("gds", check_gds, os.path.join(views, f"{DESIGN}.gds"), out)
    run("lef", check_lef, os.path.join(views, f"{DESIGN}.lef"), ports, sizes.get("gds"), out)
    for corner in CORNERS:
        run(f"lib_{corner}", check_liberty, os.path.join(views, f"{DESIGN}_{corner}.lib"), corner, ports, declarations, out)
    for corner in CORNERS:
        run(f"spef_{corner}", check_spef, os.path.join(views, f"{DESIGN}_{corner}.spef"), corner, netlist, out)
    for mode in MODES:
        run(f"sdc_{mode}", check_sdc, os.path.join(views, f"{DESIGN}_{mode}.sdc"), mode, netlist, out)
    run("netlist", check_netlist, netlist, out)
    return check.finish()


if __name__ == "__main__":
    sys.exit(main())
