# Gansu-ROC

Gansu-ROC is the readout chip behind one 128 x 128-pixel sensor tile of a hybrid-pixel 4D-STEM camera. It takes
time-stamped hits from the pixel chip over a 16-bit link, groups coincident neighbouring hits into clusters across
four 32-column stripes, finds each cluster's entry pixel and its electron count (one to four, against a programmed
single-electron level), and adds the count to a frame histogram. Two histogram buffers of four 512 x 64 SRAM banks
alternate at frame markers, one filling while the other streams out on a 16-bit output link. The chip is built
flat in IHP SG13G2 at 120 MHz with its pad ring, twelve SRAMs and an SPI register port.

![layout](runs/release_02_layout.png)

The picture is the final database of release 1.1's release run rel3 (record release_02), drawn in the patched
copy by `make eco-build/flow/reports/final.png` (flow/lib/picture.py): the twelve SRAMs in blue with their
keep-outs, logic cells in red, spare-cell groups in green and pads in grey. Histogram buffer A lies along the north edge and buffer B
along the south, the four cluster SRAMs stand in facing pairs in the west corners, and the dispatcher, boundary
merge and centroid logic fill the middle of the core. Fill and decap cells are left out.

## Releases

| Release | Commit | Run | Record | Verdict |
|---|---|---|---|---|
| 1.0 | 0347b3e | rel1 | release_01 | SIGNOFF PASS under the release bars, and the project's own checks pass |
| 1.1 | 5bfb645 | rel3 | release_02 | SIGNOFF PASS under the release bars, and the project's own checks pass |

## Release 1.0

Release 1.0 is the design of commit 0347b3e, signed off by the release run rel1 (record release_01): `make
release` on a clean clone with an empty build folder, which built every stage from synthesis to the GDS with seal
ring and fill and ended

    SIGNOFF PASS gansu_roc: 30 passed; not applicable: frozen, rebuilt, levels, faults

under the release bars (`signoff run --release`), with no open item. The project's own checks, the read-back of
the hand-off views, the power modes and the pinout check pass on the same database in the same run. The run
started from 1f2dbf2 and was moved on to 4e5d511 and then to 0347b3e while it ran, and every stage that it kept
has inputs of the same content at 0347b3e (record release_01). rel1's figures are runs/signoff.csv at 0347b3e;
the file now holds release 1.1's, so `make release` of release 1.0 matches its record only at that commit.

## Release 1.1

Release 1.1 is the design of commit 5bfb645, signed off by the release run rel3 (record release_02): `make
eco-release` on a clean clone with an empty build folder, which built release 1.0's floorplan for the frozen check
and every stage of the patched copy from synthesis to the GDS with seal ring and fill, and ended

    SIGNOFF PASS gansu_roc: 30 passed; not applicable: lock, rebuilt, levels, faults

under the release bars (`signoff run --release`), with no open item. The project's own checks, among them the
`spi_cs_n` clear check on the hand-off views, the read-back of the hand-off views, the power modes and the pinout
check pass on the same database in the same run. The run started from 2ee82b4 and was moved on to 5bfb645 while
it ran, and every stage that it kept has inputs of the same content at 5bfb645 (record release_02). Its routing
stages ran at 10 threads up to the detailed route and at 14 from the repair stage, where rel1 ran at 8. The
copy's lock item has no lock beside it, so run rel3_lock compared the locked limits in the clone (`signoff run
--only lock,design`, passed). runs/signoff.csv holds rel3's figures (run rel3_record). Run rel3_decks, the drc check outside the release bars with the kit's extra rules on the same GDS, ended in an error: the first part of the extra rules (extra0) had not finished after 180 minutes, the command's time-out, so the full deck is not judged on release 1.1 and stays open.

Release 1.1 is a functional ECO of release 1.0. An edge member whose entry has taken no hit within `T_JOIN` is
closed when a new cluster arrives in the edge columns (the retire rule of the specification, Clustering), so at
the design window, with a quarter of the clusters crossing a stripe edge, 0.89% of the crossing clusters leave in
parts in the reference model, against 4.3% of the clusters inside a stripe (DR-20 to DR-24 of the design
review). The design window is 488 cycles. The SPI port ignores transactions while the core is in reset, and a
core reset or BIST entry idles the output link at a `clk` edge that raises `tx_clk`. The hold of the `spi_cs_n`
clear against the SPI write capture at edge 32 is not followed by the sign-off timing, so the project's own check
(`make check-clear`) times it in every mode at every corner, and the hold stage puts delay cells after the
`spi_cs_n` pad should it fall below the hold margin.

The RTL, testbench, bench inputs and reference model of release 1.0 stay in the tree, so `make` still builds
release 1.0. eco/release_1_1.patch holds the change, and `make eco-src` applies it to a copy in build/eco/src,
where the bench inputs are generated again. `make eco-TARGET` runs any target in that copy, for example
`eco-bench`, `eco-place` or `eco-release`, with the sign-off configuration signoff/gansu_roc_1_1.toml, whose
frozen table holds the outline, ports and pad pins of release 1.0's floorplan. `make eco-diff` writes the patch
again after an edit in the copy. The specification, interface, integration notes, review table and checklist
record (doc/checklist.rst) describe release 1.1; release 1.0's checklist record is that file at 0347b3e.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed timing, slow corner, every mode (ideal clocks) | slack >= -0.42 ns | -0.108 ns in func and bist (one endpoint), +30.59 ns in shift | rel3, the flow's placement reports |
| Setup, every mode and corner | slack >= 0 | +0.121 ns at the slow corner in func and bist; +2.769 ns typical, +3.402 ns fast | rel3 |
| Hold, every mode and corner | slack >= 0 | +0.150 ns at the slow corner, +0.050 ns at the fast corner | rel3 |
| Output budgets of the clk test and status pins | 20% of the period against the pin | +0.426 ns at `bist_fail`, the worst; `bist_done` and the scan outputs met (DR-19) | rel3 |
| Hold of the `spi_cs_n` clear at the SPI write capture | slack >= 0 in every mode and corner | +0.156 ns at worst (fast corner, func and bist), +0.248 ns at the write capture; no such path in shift | rel3, `make check-clear` |
| Clock-pin slew and port skew | 150 ps at the typical corner; 0.5 ns | 99.14 ps at worst, 0 of 16,265 pins over; port skew 0.293 ns (`clk`, slow) | rel3 |
| Pin slew, load and fanout | the pins' limits | 0 pins over in every mode and corner | rel3 |
| Global route | no overflow | 0 | rel3 |
| Detailed route and antennas | clean | 0 violations, 0 opens, 0 shorts, 0 antenna nets | rel3 |
| Core utilization at RTL freeze | 53% | 52.9% on the frozen outline for release 1.0; 54.4% for release 1.1 | place_07; rel3, `scripts/check_floorplan.py` |
| Static IR drop per rail | 2% at 1.25 times peak power (1.6% at the workload's peak) | 0.724% on VDD (8.69 mV) and 0.734% on VSS in the workload (87.14 mW), fed at the supply pads; 0.707% at worst in the memory BIST (86.19 mW) and 0.649% in the zero sweep after reset (76.81 mW) | rel3 (power_bist, power_sweep) |
| DRC, LVS on the final GDS | clean | 0 markers outside the kit's black boxes from 591 KLayout rules and the density deck; LVS 25 of 25 items; the kit's extra rules not judged (run rel3_decks timed out) | rel3, rel3_decks |
| Signal routing on Metal1 to Metal5 | no signal wire above Metal5 | 112,815 of 112,872 nets wired (the others need none), all on Metal1 to Metal5 | rel3, `make check-own` |
| Spare-cell groups | 2% of cell area, every site within 150 um | 2.04% of the cell area (270 groups), farthest free row site 105 um | rel3, `make check-own` |
| Decap share of filler space | at least half | 92.0% of the filler space | rel3, `make check-own` |
| BIST on every SRAM in final-netlist simulation | pass | all 12 pass (`BIST_PASS` 0xFFF, done after 51,260 cycles) | rel3, `make check-own` |
| Scan shift through every chain of the final netlist | pass | 4 chains (7,609, 7,640, 681 and 65 flops) | rel3, `make check-own` |
| Throughput (`bench_hits_per_kcycle`) | at least 416 | 416.58 in the workload run; 416.57 in the stated-mix run (24.9% of clusters crossing, `SPLIT` 0 of 1,851 registering records against a 1% bar) | rel3 |
| Crossing clusters issued in parts (DR-20) | no more often than clusters inside a stripe | 0.89% (13 of 1,467) against 4.34% (139 of 3,200), mix run, reference model | rel3 |
| Latency, input pad register to histogram write | `W` + 32 cycles | 510.1 cycles at `W` = 488, 38.1 cycles at `W` = 16 (`W` + 22.1) | rel3 |
| Mutants | 85% of all, 70% in control logic | 29 of 30, 20 of 20 | rel3 |
| Line and branch coverage | 90% | 99.34% of lines, 98.98% of branches | rel3 |
| Power, workload, typical corner | no limit of its own; the drop limit is taken at it | 87.14 mW | rel3 |

The sign-off command's notes on rel3 say what its checks left out. The kit's SRAMs, pads, bond pads and fillers
are black boxes to DRC and LVS, and 862 Pad.fR markers inside them, where a bond pad meets its pad cell, are not
counted. The rtl check proves 16,081 of 16,105 register next states and leaves 24 registers of the boundary merge's
slots to 64 random runs of 20,000 cycles, and it compares with `scan_en` low and without the scan outputs. The
power figure comes from activity without cell delays, so glitch power is left out.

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

Run x8 (record route_13) is the RTL of 06a4c2a from synthesis on the flow of afd1fa5 (8 routing threads), with
the ECO stage of 70317ca, whose clock-gate delay took every tracker gate enable out of the misses and left -0.057
ns at one age-queue register. Run x8c is x8 to its ECO stage with the final stage of e1f9a4b, which delays the
clock of registers that miss setup by under 0.15 ns when their outputs have 0.5 ns to spare (15 registers): setup
+0.052 ns and hold met, with slew and load misses at SRAM pins (sign-off run x8cr). Run x7e, x7's database through
the same ECO stage, showed that the ECO's `repair_design` rebuffers nets whose fanout is over the limit only with
their antenna diodes and leaves the routed slew misses alone, so commits a8cf1e3 and 89660eb hold those nets and
buffer every net with a pin over its slew or load limit instead. Run x8b, x8's repair stage with those ECO and
final stages, still missed slew at 20 SRAM inputs that the ECO's own route had moved over the limit. Commit 9a1a9e5
judges the pin limits again in the final stage on the ECO's extracted wires, and run x8d, x8b through its ECO with
that final stage (22 pins buffered), is the first database on which every check of the sign-off command that ran
passes (run x8dr, every check but the decks and record). The release run rel1 (record release_01) repeats x8's
stages from synthesis with the ECO stage of 4e5d511, which left -0.319 ns at stripe 2's `head_due` behind a
`nand4_1` with 1.28 ns of slew in a crowded bin. Its final stage, that of 0347b3e, strengthens drivers on paths
that miss by more than 0.15 ns in any bin, and gave +0.050 ns. x8 (record route_13), x7 (route_12) and x5h
(route_11) are the earlier routed databases.

The locked limits set no routing top layer, since the sign-off command counts the ports at their bond pads on
TopMetal2. Signal routing on Metal1 to Metal5 is held by the project's own layer check (`make check-layers`),
which passes on rel1's final database: 110,936 of 110,993 signal and clock nets wired (the others need none),
all on Metal1 to Metal5 (`make check-own`).

Closed: the specification with its clustering rules, budgets, planned size (78,000 cells, with cells and flops
by unit) and derivation of the design window `W_d` = 491 cycles (doc/spec.rst, doc/interface.rst,
doc/design_review.rst with DR-1 to DR-20); the reference model; the protocol models (`make model`,
doc/protocol_check.rst); the RTL of every unit; the chip testbench, whose ten runs pass on RTL, among them the
stated-mix run at `W_d`; coverage and mutants in CI; the flow from synthesis to a routed, filled GDS with seal
ring (`make route finish`); the hand-off views and their read-back (`make handoff check-views`); the pinout and
the integration notes (doc/pinout.rst, doc/integration.rst); the project's own checks (`make check-own`); every
item of the sign-off command under the release bars, with the open-item list (signoff/pending) empty, and the
checklist record, from the release run rel1 for release 1.0. For release 1.1: the retire rule and its review
(DR-20 to DR-24), the SPI port and output link under reset, the `spi_cs_n` clear check, and the same flow,
checks and sign-off under the release bars from the release run rel3 (record release_02), whose figures the
checklist record (doc/checklist.rst) now holds.

The flow to the final database takes about nine hours and the decks one more, longer than a working session, so
`make release` and `make eco-release` resume at the first stage whose inputs' content changed after a stop. rel3's
repair, ECO and hold stages took about five hours at 14 routing threads, most of it whole-design re-routes for
antenna rounds.

Open, outside the sign-off items:
- DR-20 stays in release 1.0, whose tree still builds it: at `W_d` with a quarter of the clusters crossing,
  39.4% of the crossing clusters leave as more than one cluster in the reference model. Release 1.1 fixes it.
- The cell count is about 2.5 times the requirements' estimate of 32,000 (81,309 cells in rel3's synthesis with
  buffers and ties aside, 78,985 in rel1's); the locked planned size is 78,000, and the size check's bar is
  117,000.

Known misses of the tests: one mutant survives and cannot be seen at the ports. The first stage of the SPI
toggle synchronizer without reset differs only when `clk` is stopped through a reset in test mode, where it
raises two requests with the reset address (a read of `ID` and an ignored write). The testbench's SRAM models
(tb/sram_models.sv, named as the macros' models in signoff/gansu_roc.toml) check the macros' pin rules in every
run: no access next to a change of `A_BIST_EN`, `A_DLY` tied to 1, and no write-through, which the design never
uses; the last catches `A_BIST_WEN` stuck at its select, whose BIST reads the kit's model would pass. The frames
case that catches the stuck bit of the age queue's `next_time` depends on the power-up phase at which its burst
leaves the FIFO; the same case in the edges run, at the other phase, catches nothing today. The bench runs took
78 s in all in the release run rel3, against the 40 s aim. The own BIST check's Verilator build fires the edges of
initial values (`--x-initial-edge`): without it, the SPI bit counter, whose reset is held from time zero by
`spi_cs_n` with `spi_sck` idle, kept its random start state and the first SPI read returned 0000 on RTL and
netlists alike; a netlist with that reset cut still fails the check. The view read-back runs the netlist in
Verilator, since the chip testbench does not compile in Icarus 13. The boundary merge of 06a4c2a reads a direct add's entry
a cycle ahead without a bypass, which is right only while the dispatcher never makes direct adds in two
consecutive cycles nor a direct add with a registration. `make prove` proves both on `hit_dispatch` by k-induction
(SymbiYosys with Yices, 2 s), and fails, as it must, on a copy of the dispatcher that decides words in every cycle
(a counterexample at step 4); the bench cannot produce such a pair. In release 1.1 the spi run's round of two
writes before `clk` runs cannot show the fault that it guards against, because two toggles cancel, and the
deadline for the idle link after `CTRL.core_reset` is tight only at some phases, because the write takes effect
within 33.3 ns against the 40 ns that the interface allows. The clear-arc check times the flow's extraction of the
hand-off views, not the sign-off command's own.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It compares the locked
limits (`signoff run --only lock,design`) and then runs the checks of release 1.1 in its patched copy (`make eco-checks`):
`signoff run signoff/gansu_roc_1_1.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement, the floorplan check (`scripts/check_floorplan.py`), `signoff run --early` on the placed database and
`make prove`. The copy has no locked limits beside it, so its own lock item has nothing to compare. On a clean
clone of 5bfb645 `.ci/run` passed in 33 minutes on 10 cores, beside the full-deck DRC run. The same
checks on release 1.0's tree (`make checks`) passed on a clean clone of 5f59985 in 19
minutes on 6 cores. The flow's detailed-route
stages use `ROUTE_THREADS` threads (8 unless set; x4 ran at 14, x5 and x5h at 5, x6 and x7 at 10, x8 and rel1 at 8, rel3 at 10 up to its detailed route and at 14 from its repair stage), and a
route repeats exactly only at the same count. The routing stage keeps its first pass before the antenna rounds,
and `ROUTE_FROM_FIRST=1` starts the rounds from it when the filled database has not changed (x7 was run so).

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make eco-src`, `make eco-TARGET`, `make eco-diff` | the patched copy of release 1.1, any target in it, and the patch from an edited copy |
| `make eco-signoff`, `make eco-release` | release 1.0's floorplan for the frozen table, then `make signoff` or `make release` in the copy |
| `make bench` | the testbench runs through the sign-off command, on RTL |
| `make function` | the testbench, coverage and mutants |
| `make place check` | synthesis, pad ring, floorplan, scan flops, power grid, placement and the floorplan check, in build/flow |
| `make cts`, `make route`, `make finish` | clock tree, routing, and the GDS with seal ring and fill, after `make place` |
| `make signoff` | the flow to GDS, then the whole sign-off run beside the project's own checks, the view read-back, the power modes and the pinout, which must match doc/pinout.rst (outside CI); on a clean checkout it builds every stage, and a stopped run resumes at the first stage whose inputs changed |
| `make release` | `make signoff` under the release bars (`signoff run --release`): nothing may be open, and the figures must lie within the record check's margin of runs/signoff.csv |
| `make handoff` | the hand-off views in `$(FLOW_OUT)/handoff`: GDS with seal ring and fill, LEF abstract, final netlist, SPEF and Liberty at the slow, typical and fast corners (each Liberty in a session with its corner alone), and the SDC of each mode, from the final database |
| `make check-views` | reads every view back once in a fresh session, and runs the spi and latency runs of the testbench on the netlist |
| `make pinout` | doc/pinout.rst from the database |
| `make check-own` | the project's own checks: four-state, scan shift, spares, decap, signal layers, BIST on a netlist, and the `spi_cs_n` clear (`make check-clear`, on the hand-off views) |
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
