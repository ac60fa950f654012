# Gansu-ROC

Gansu-ROC is the readout chip behind one 128 x 128-pixel sensor tile of a hybrid-pixel 4D-STEM camera. It takes
time-stamped hits from the pixel chip over a 16-bit link, groups coincident neighbouring hits into clusters across
four 32-column stripes, finds each cluster's entry pixel and its electron count (one to four, against a programmed
single-electron level), and adds the count to a frame histogram. Two histogram buffers of four 512 x 64 SRAM banks
alternate at frame markers, one filling while the other streams out on a 16-bit output link. The chip is built
flat in IHP SG13G2 at 120 MHz with its pad ring, twelve SRAMs and an SPI register port.

![layout](runs/route_12_layout.png)

The picture is the final database of run x7 (record route_12), drawn by `make build/flow_X/reports/final.png`
(flow/lib/picture.py): the twelve SRAMs in blue with their keep-outs, logic cells in red, spare-cell groups in
green and pads in grey. Histogram buffer A lies along the north edge and buffer B along the south, the four cluster
SRAMs stand in facing pairs in the west corners, and the dispatcher, boundary merge and centroid logic fill the
middle of the core. Fill and decap cells are left out.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed timing, slow corner, every mode (ideal clocks) | slack >= -0.42 ns | -0.239 ns in func and bist (one endpoint), +33.90 ns in shift | place_07 |
| Setup, signed off, every mode and corner | slack >= 0 | -0.045 ns at the slow corner in func and bist (4 endpoints, total -0.139 ns, at the enables of the trackers' row clock gates); met at the typical and fast corners and in shift | x7r (route_12) |
| Hold, signed off, every mode and corner | slack >= 0 | met in every mode at the slow, typical and fast corners (+0.050 ns at worst, fast) | x7r (route_12) |
| Output budgets of the clk test and status pins | 20% of the period against the pin | met: +0.310 ns at `bist_fail`, `bist_done` and the scan outputs met (DR-19) | x7r (route_12) |
| Global route | no overflow | 0 on x7 (RTL f3951e5) and on x8 (RTL 06a4c2a) | route_12 |
| Detailed route and antennas | clean | 0 violations and 0 antenna nets after the final stage; the routing and antenna checks pass | x7r (route_12) |
| Core utilization at RTL freeze | 53% | 52.9% on the frozen outline | place_07, route_03 |
| Static IR drop per rail | 2% at 1.25 times peak power (1.6% at the workload's peak) | 0.66% on VDD and 0.68% on VSS (8.20 mV at worst), fed at the supply pads, in the workload; on x4, 0.65% in the memory BIST (81.8 mW) and 0.60% in the zero sweep after reset (73.0 mW) | x7r (route_12); power_bist, power_sweep (route_10) |
| DRC, LVS on the final GDS | clean | clean on x7's GDS: the drc deck (863 KLayout rules and density) leaves 0 markers outside the kit's black boxes (7,446 s), and LVS passes 25 of 25 items; the kit's SRAMs, pads, bond pads and fillers are black boxes, and 862 Pad.fR markers inside them, where a bond pad meets its pad cell, are not counted | x7_decks (route_12) |
| Spare-cell groups | 2% of cell area, every site within 150 um | 2.11% of the cell area (252 groups), farthest free row site 111 um | x7, `make check-own` |
| Decap share of filler space | at least half | 92.4% of the filler space | x7, `make check-own` |
| BIST on every SRAM in final-netlist simulation | pass | all 12 pass (`BIST_PASS` 0xFFF, done after 51,260 cycles) on x7's final netlist | x7, `make check-own` |
| Scan shift through every chain of the final netlist | pass | 4 chains (7,608, 7,567, 681 and 65 flops) | x7, `make check-own` |
| Throughput (`bench_hits_per_kcycle`) | at least 416 | 416.57 in the workload run; 416.57 in the stated-mix run (24.9% of clusters crossing, `SPLIT` 2 of 1,713 registering records against a 1% bar) | x7r (RTL f3951e5); merge_function (RTL 06a4c2a) |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 | x7r (RTL f3951e5); merge_function (RTL 06a4c2a) |
| Line and branch coverage | 90% | 99.32% of lines, 98.62% of branches (RTL f3951e5); 99.33% and 98.63% (RTL 06a4c2a) | x7r; merge_function |

The design is not signed off. The figures marked x7r come from the sign-off run x7r on the final database of run
x7 (record route_12), from a checkout of 041bb91, whose RTL is x7's. It ran every check but the drc and lvs decks
and ended SIGNOFF FAIL, 24 passed, with slack and clocks failed and electrical open. The slack and clocks checks
failed only on the open-item rows of x5h's `bist_done` output and x4's clock-pin slew, under which nothing fails on
x7, and this commit removes both rows; run x7r_pending, with the new rows, gives slack and electrical open and
clocks passed. Setup at the trackers' clock-gate enables (-0.045 ns), slew at 22 pins (17 of them SRAM inputs) and load at 4
pins stay open. runs/signoff.csv holds x7r's figures. The drc and lvs checks ran on x7's GDS in run x7_decks: lvs
passed 25 of 25 items, and drc passed 3 of its 4 items (the GDS matches the database, and the deck left 0
markers); its fourth item failed only because the open-item row of DRC was still listed with nothing failing
under it, and this commit removes that row.

## Status

RTL freeze was declared at commit 08e6423. Since then five RTL changes have landed, each with its reasons from
reports. d0e1a68: the 28 register bits that synthesis found constant left the RTL, each stripe has its own
copies of the dispatcher's row decode, the age queue's head copies and the edge table's rows take the core
reset, and `bist_done` and `bist_fail` have pin registers of their own. 5748e47: the edge table's entry flags
run on the free-running clock and its field gates open ahead of the registration and link decisions (records
route_08 and route_09). 858a2d9: the dispatcher's lookup reads each stripe's tracker row apart and ORs the four
results (record route_10). f3951e5: the age queue's full bit of the word's stripe is registered in the head cycle
(record route_11). 17720f9 and 06a4c2a: the boundary merge looks up the entry row of every builder's record before
its grant, and reads the direct sums of a direct add's entry a cycle ahead, which needs no bypass because the
dispatcher decides hits only in alternate cycles (record route_12). The die outline is frozen at 3,528 x 2,940 um
with a core box of 2,787.84 x 2,196.18 um at (370.08, 370.44), held by the locked limits' die-area goal; the
placed design of run r18 fills 53.3% of the core.

Run x7 (record route_12) is the netlist of f3951e5 from synthesis (run x6's stages to global placement), then the
placement, tree, routing, repair, ECO and final stages of 041bb91. Its placement gives a driver of its own to each
group of macro input pins more than 60 um from the others (254 nets, 785 buffers), which took x6's 192 Metal4
shorts at the histogram banks' `A_DIN` pins to none. Its final stage moved one net's Metal5 guides off an SRAM's
pin edge, where every earlier router pass had kept a short against the SRAM's `VDD` pin, and the route ended with
0 violations and 0 antenna nets. Sign-off run x7r gives setup -0.045 ns at the slow corner (4 endpoints, total
-0.139 ns) at the enables of the trackers' row clock gates, hold met at every corner, the output budgets of
`bist_done` and `bist_fail` met (+0.310 ns at worst), clock-pin slew met, and slew and load misses at 26 pins. The
rtl, equiv, gatesim, routing, antenna, ir (0.68%), macros, grid and power (82.94 mW) checks pass, and so do the
project's own checks on x7's final database.

Run x8 is the RTL of 06a4c2a from synthesis on the flow of afd1fa5 (8 routing threads). At global route it gives
-0.013 ns (one endpoint, in an age queue) with no overflow, against x7's -0.441 ns; its detailed route was running
at this commit, and its saved stages are kept in its build folder. x5h (record route_11) and x4 (route_10) are the
earlier routed databases.

The locked limits set no routing top layer, since the sign-off command counts the ports at their bond pads on
TopMetal2. Signal routing on Metal1 to Metal5 is held by the project's own layer check (`make check-layers`),
which passes on x7's final database: 108,499 of 108,556 signal and clock nets wired (the others need none), all
on Metal1 to Metal5 (`make check-own`).

Closed: the specification with its clustering rules, budgets, planned size (78,000 cells, with cells and flops
by unit) and derivation of the design window `W_d` = 491 cycles (doc/spec.rst, doc/interface.rst,
doc/design_review.rst with DR-1 to DR-20); the reference model; the protocol models (`make model`,
doc/protocol_check.rst); the RTL of every unit; the chip testbench, whose ten runs pass on RTL, among them the
stated-mix run at `W_d`; coverage and mutants in CI; the flow from synthesis to a routed, filled GDS with seal
ring (`make route finish`); the hand-off views and their read-back (`make handoff check-views`, which pass on
x7's database); the pinout and the integration notes (doc/pinout.rst, doc/integration.rst); the project's own
checks on the routed database (`make check-own`), which all pass on x7's final database; hold at every corner, the
output budgets of the test and status pins (DR-19), clock-pin slew and port skew, and the rtl, equiv, gatesim,
routing, antenna, ir, power, macros and grid checks of the sign-off command on x7; DRC and LVS on x7's GDS; global-route
overflow and the detailed route (0 router violations and 0 antenna nets on x7).

The open-item list (signoff/pending) holds no row, so that the release run judges every item under the release
bars. It started from this commit (`make release` on a clean clone, build folder empty, 4 threads and 8 routing
threads, the counts of x8). The flow to the final database takes about nine hours and the decks two more, longer
than a working session, so the run resumes at its first unfinished stage after a stop; at this commit it has no
result.

Open (the misses of run x7r, by sign-off item):
- Setup at the slow corner: -0.045 ns in func and bist (4 endpoints, total -0.139 ns) on x7, from the edge
  table's link registers to the enables of the trackers' row clock gates, whose clock pins stand about 1 ns ahead
  of their registers' in the tree; the last gate is a `nand4_1` of 0.85 ns. The boundary merge's select path,
  x5h's worst, meets on x7, and x8's RTL shortens the merge's lookup and direct read (record route_12).
- Slew at 22 pins at the slow corner (17 SRAM inputs, worst `A_DIN[15]` of stripe 1's cluster SRAM at 1.088 ns
  against 0.595 ns, and one `a22oi_1`'s output net) and load at 4 pins on x7. The ECO stage of afd1fa5 runs
  `repair_design` on its extracted wires, first in run x8.
- DR-20: at `W_d` with a quarter of the clusters crossing, 39.4% of the crossing clusters leave as more than one
  cluster in the reference model, because a far-side hit joins an older member record; the split counter does not
  count them. The clustering rules need a change and a review.
- The cell count is about 2.4 times the requirements' estimate of 32,000 (77,466 cells in x7's
  synthesis with buffers and ties aside, and 15,921 registers); the locked planned size is 78,000.
- Run x8 (the boundary merge's RTL of 06a4c2a) has not reached its final database, so that RTL has no routed or
  signed-off figure yet.

Known misses of the tests: one mutant survives and cannot be seen at the ports. The first stage of the SPI
toggle synchronizer without reset differs only when `clk` is stopped through a reset in test mode, where it
raises two requests with the reset address (a read of `ID` and an ignored write). The testbench's SRAM models
(tb/sram_models.sv, named as the macros' models in signoff/gansu_roc.toml) check the macros' pin rules in every
run: no access next to a change of `A_BIST_EN`, `A_DLY` tied to 1, and no write-through, which the design never
uses; the last catches `A_BIST_WEN` stuck at its select, whose BIST reads the kit's model would pass. The frames
case that catches the stuck bit of the age queue's `next_time` depends on the power-up phase at which its burst
leaves the FIFO; the same case in the edges run, at the other phase, catches nothing today. The bench runs took
53 s in all in the run function_s5, against the 40 s aim. The own BIST check's Verilator build fires the edges of
initial values (`--x-initial-edge`): without it, the SPI bit counter, whose reset is held from time zero by
`spi_cs_n` with `spi_sck` idle, kept its random start state and the first SPI read returned 0000 on RTL and
netlists alike; a netlist with that reset cut still fails the check. The view read-back runs the netlist in
Verilator, since the chip testbench does not compile in Icarus 13. The boundary merge of 06a4c2a reads a direct add's entry
a cycle ahead without a bypass, which is right only while the dispatcher never makes direct adds in two
consecutive cycles nor a direct add with a registration. `make prove` proves both on `hit_dispatch` by k-induction
(SymbiYosys with Yices, 2 s), and fails, as it must, on a copy of the dispatcher that decides words in every cycle
(a counterexample at step 4); the bench cannot produce such a pair.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs
`signoff run signoff/gansu_roc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement,
the floorplan check (`scripts/check_floorplan.py`), `signoff run --early` on the placed database and `make
prove`. On a clean
clone of 2eb5795 it passed in 18 minutes on 7 cores (57 minutes on one core for 7795c05). The flow's detailed-route
stages use `ROUTE_THREADS` threads (8 unless set; x4 ran at 14, x5 and x5h at 5, x6 and x7 at 10, x8 at 8), and a
route repeats exactly only at the same count. The routing stage keeps its first pass before the antenna rounds,
and `ROUTE_FROM_FIRST=1` starts the rounds from it when the filled database has not changed (x7 was run so).

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make bench` | the testbench runs through the sign-off command, on RTL |
| `make function` | the testbench, coverage and mutants |
| `make place check` | synthesis, pad ring, floorplan, scan flops, power grid, placement and the floorplan check, in build/flow |
| `make cts`, `make route`, `make finish` | clock tree, routing, and the GDS with seal ring and fill, after `make place` |
| `make signoff` | the flow to GDS, then the whole sign-off run, the project's own checks, the view read-back, the power modes and the pinout, which must match doc/pinout.rst (outside CI); on a clean checkout it builds every stage, and a stopped run resumes at the first stage whose inputs changed |
| `make release` | `make signoff` under the release bars (`signoff run --release`): nothing may be open, and the figures must lie within the record check's margin of runs/signoff.csv |
| `make handoff` | the hand-off views in `$(FLOW_OUT)/handoff`: GDS with seal ring and fill, LEF abstract, final netlist, SPEF and Liberty at the slow, typical and fast corners (each Liberty in a session with its corner alone), and the SDC of each mode, from the final database |
| `make check-views` | reads every view back once in a fresh session, and runs the spi and latency runs of the testbench on the netlist |
| `make pinout` | doc/pinout.rst from the database |
| `make check-own` | the project's own checks: four-state, scan shift, spares, decap, signal layers, BIST on a netlist |
| `make power-modes FLOW_OUT=...` | power and static drop of the BIST run and of the zero sweep after reset on a routed database (signoff/gansu_roc_bist.toml, signoff/gansu_roc_sweep.toml), in build/signoff/power_bist and power_sweep |
| `make prove` | the proof that direct adds never come in consecutive cycles or with a registration, and its failing case |
| `make model` | the Murphi protocol models (installs Debian's rumur if missing) |
| `python3 model/gansu_model.py --self-test` | the reference model's own cases |
| `python3 model/budget.py` | every derived figure that the specification quotes |

The design has one level, so its flat timing is the sign-off command's own.

Tools the project needs, as installed on the build machine: `signoff` (the sign-off command), Yosys with
read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, SymbiYosys with Yices, Python 3.11, GNU make
and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs rumur from Debian.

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
