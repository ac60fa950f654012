# Gansu-ROC

Gansu-ROC is the readout chip behind one 128 x 128-pixel sensor tile of a hybrid-pixel 4D-STEM camera. It takes
time-stamped hits from the pixel chip over a 16-bit link, groups coincident neighbouring hits into clusters across
four 32-column stripes, finds each cluster's entry pixel and its electron count (one to four, against a programmed
single-electron level), and adds the count to a frame histogram. Two histogram buffers of four 512 x 64 SRAM banks
alternate at frame markers, one filling while the other streams out on a 16-bit output link. The chip is built
flat in IHP SG13G2 at 120 MHz with its pad ring, twelve SRAMs and an SPI register port.

![placement](runs/place_04.png)

The picture is the placement of run place_04: histogram buffer A along the north edge, buffer B along the
south, the four cluster SRAMs in two facing rows in the west, pads all round.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Timing, slow corner, every mode | slack >= 0 | -1.684 ns internal and -3.847 ns on the output link (ideal forwarded clock) in func and bist, +25.32 ns in shift, after placement with ideal clocks | place_04 |
| Core utilization at RTL freeze | 53% | 52.4% on the derived outline, before RTL freeze | place_04 |
| Static IR drop per rail at 1.25 x peak | 2% (1.6% at peak) | not run | |
| Antenna, DRC, LVS on the final GDS | clean | not routed | |
| Spare-cell groups | 2% of cell area, every site within 150 um | 1.97% (221 groups), farthest site 117 um | place_04 |
| Decap share of filler space | at least half | not routed | |
| BIST on every SRAM in final-netlist simulation | pass | BIST passes on RTL (+test=bist); final netlist not run | |
| Throughput (`bench_hits_per_kcycle`) | at least 416 | 416.57 | bench, +test=workload |

The design is not signed off. No run has reached SIGNOFF PASS.

## Status

Placement figures come from a clean clone of commit c752c2f (run place_04), mutant and throughput figures from a clean clone of 39629ae, which has the same RTL and testbench.

Closed: the specification with its clustering rules, budgets and derivation of the design window `W_d` = 491
cycles (doc/spec.rst, doc/interface.rst, doc/design_review.rst); the reference model (model/gansu_model.py); the
protocol models, which pass under `make model` (doc/protocol_check.rst); the RTL of every unit; the chip
testbench, whose nine runs pass through `signoff`; line and branch coverage above 90%; mutants at 27 of 30 and 19
of 20 in control logic; the flow through placement with stitched scan chains and the floorplan check; the
project's own checks (`make check-own`), of which BIST on the synthesized netlist passes on every SRAM.

Open, with their figures in signoff/pending or the table above: placed setup timing in func and bist (the SPI read-back of the receive counters and the hit lookup's stripe select), the spare share (1.97% against 2%),
routing, GDS and every layout sign-off item. The clock tree has been built once (run cts_01), and global routing
stopped at an overflow of 7 where the north cluster SRAM row meets histogram stack A (run groute_01), so no
detailed route, fill or GDS exists yet. A four-state run of the synthesized netlist shows `tx_valid` and
`tx_first` unknown from 38 us, which the RTL run does not; the cause is not yet found.

The cell count is about twice the plan's estimate of 32,000 (78,388 logic and sequential cells at
the first synthesis), and `BM_ENTRIES` is kept at 16 because at 8 the share of crossing clusters that the
entries sustain at `W_d` falls to 2% (run synth_01).

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs
`signoff run signoff/gansu_roc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement, the floorplan
check (`scripts/check_floorplan.py`) and `signoff run --early` on the placed database.

| Command | What it does |
|---|---|
| `make ci` | the checks above, about 25 minutes |
| `make bench` | the testbench runs through the sign-off command, on RTL |
| `make function` | the testbench, coverage and mutants |
| `make place check` | synthesis, pad ring, floorplan, scan flops, power grid, global placement and the floorplan check, in build/flow |
| `make model` | the Murphi protocol models (installs Debian's rumur if missing) |
| `make cts`, `make route`, `make finish` | clock tree, routing and GDS, after `make place` (not yet run clean) |
| `make check-own` | the project's own checks: four-state, scan shift, spares, decap, BIST on a netlist |
| `python3 model/gansu_model.py --self-test` | the reference model's own cases |
| `python3 model/budget.py` | every derived figure that the specification quotes |

Tools the project needs, as installed on the build machine: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11, GNU make and the IHP SG13G2 PDK
in `$PDK_ROOT`. `make model` also needs rumur from Debian.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the chip testbench |
| tests/cases/ | bench inputs and expected outputs, with their generator |
| model/ | reference model, budget script, Murphi models |
| doc/ | specification, interface, review table, protocol check |
| constraints/ | SDC for func, shift and bist |
| flow/ | Tcl flow library and the block's stage scripts |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table and records |
