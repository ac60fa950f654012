# Gansu-ROC

Gansu-ROC is the readout chip behind one 128 x 128-pixel sensor tile of a hybrid-pixel 4D-STEM camera. It takes
time-stamped hits from the pixel chip over a 16-bit link, groups coincident neighbouring hits into clusters across
four 32-column stripes, finds each cluster's entry pixel and its electron count (one to four, against a programmed
single-electron level), and adds the count to a frame histogram. Two histogram buffers of four 512 x 64 SRAM banks
alternate at frame markers, one filling while the other streams out on a 16-bit output link. The chip is built
flat in IHP SG13G2 at 120 MHz with its pad ring, twelve SRAMs and an SPI register port.

![layout](runs/route_10_layout.png)

The picture is the final database of run x4 (record route_10), drawn by `make build/flow_X/reports/final.png`
(flow/lib/picture.py): the twelve SRAMs in blue with their keep-outs, logic cells in red, spare-cell groups in
green and pads in grey. Histogram buffer A lies along the north edge and buffer B along the south, the four cluster
SRAMs stand in facing pairs in the west corners, and the dispatcher, boundary merge and centroid logic fill the
middle of the core. Fill and decap cells are left out.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed timing, slow corner, every mode (ideal clocks) | slack >= -0.42 ns | -0.239 ns in func and bist (one endpoint), +33.90 ns in shift | place_07 |
| Setup, signed off, every mode and corner | slack >= 0 | -0.928 ns at the slow corner in func and bist (151 endpoints, total -65.1 ns); met at the typical and fast corners and in shift | x4 (route_10) |
| Hold, signed off, every mode and corner | slack >= 0 | -0.133 ns (slow) and -0.085 ns (fast) in every mode at 3 to 7 SRAM BIST inputs; the receive inputs of shift met | x4 (route_10) |
| Output budgets of the clk test and status pins | 20% of the period against the pin | -0.991 ns at `bist_fail`, -0.614 ns at `bist_done` (DR-19); the scan outputs met | x4 (route_10) |
| Global route | no overflow | 0 on the RTL of 858a2d9 (run x1) | route_10 |
| Detailed route and antennas | clean | 0 violations and 0 antenna nets after the ECO stage (the first pass left 5 shorts, which the repair stage's route cleared) | x4 (route_10) |
| Core utilization at RTL freeze | 53% | 52.9% on the frozen outline | place_07, route_03 |
| Static IR drop per rail | 2% at 1.25 times peak power (1.6% at the workload's peak) | 0.69% on VDD and on VSS (8.26 mV at worst), fed at the supply pads, from 83.5 mW in the workload; 0.65% in the memory BIST (81.8 mW) and 0.60% in the zero sweep after reset (73.0 mW) | x4, power_bist, power_sweep (route_10) |
| DRC, LVS on the final GDS | clean | not yet run on x4's GDS (its decks were running at this commit); on r12f: LVS clean; DRC misses only metal density on Metal2 to Metal5 (M2.j, MxFil.h) with the kit's fill; with the own fill of 4c6fdd6 the sign-off drc check's front-end, well and density decks find nothing and its back-end deck only the 862 recommended Pad.fR markers that r12f's run also listed; its extra-rules deck had not finished at this commit | route_04, fill_drc |
| Spare-cell groups | 2% of cell area, every site within 150 um | 2.14% of the cell area (252 groups), farthest free row site 111 um | x4, `make check-own` |
| Decap share of filler space | at least half | 92.6% of the filler space | x4, `make check-own` |
| BIST on every SRAM in final-netlist simulation | pass | all 12 pass (`BIST_PASS` 0xFFF, done after 51,260 cycles) on x4's final netlist (the own check, with reset edges of initial values since d0e1a68) | x4, `make check-own` |
| Scan shift through every chain of the final netlist | pass | 4 chains (7,573, 7,601, 681 and 65 flops) | x4, `make check-own` |
| Throughput (`bench_hits_per_kcycle`) | at least 416 | 416.57 in the workload run; 416.57 in the stated-mix run (24.9% of clusters crossing, `SPLIT` 2 of 1,713 registering records against a 1% bar) | x1_function (858a2d9), +test=workload and +test=mix |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 | sign-off run x1_function (858a2d9) |
| Line and branch coverage | 90% | 99.32% of lines, 98.62% of branches | x1_function (858a2d9) |

The design is not signed off. The figures marked x4 come from the sign-off run x4r on the final database of run x4
(commit 7795c05's flow, record route_10), which ran every check but the drc and lvs decks and ended SIGNOFF PARTIAL
(the decks left out), 24 checks passed and slack, clocks and electrical open: setup, hold, the output budgets of
DR-19, slew and clock-pin slew are on the open-item list (signoff/pending); runs/signoff.csv holds its figures. The
decks had not finished at this commit, and the figures of the DRC and LVS row are still r12f's.

## Status

RTL freeze was declared at commit 08e6423. Since then three RTL changes have landed, each with its reasons from
reports. d0e1a68: the 28 register bits that synthesis found constant left the RTL, each stripe has its own
copies of the dispatcher's row decode, the age queue's head copies and the edge table's rows take the core
reset, and `bist_done` and `bist_fail` have pin registers of their own. 5748e47: the edge table's entry flags
run on the free-running clock and its field gates open ahead of the registration and link decisions, which
took those decisions off the clock gates' enables (records route_08 and route_09). 858a2d9: the dispatcher's
lookup reads each stripe's tracker row apart and ORs the four results, so that the tracker outputs no longer
converge on one spot (record route_10). The die outline is frozen at 3,528 x 2,940 um with a core box of
2,787.84 x 2,196.18 um at (370.08, 370.44), held by the locked limits' die-area goal; the placed design of run
r18 fills 53.3% of the core.

Run x4 (record route_10) is the flow of commit 7795c05 on the RTL of 858a2d9: x1's synthesis to placement, then the
tree stage with the `tx_data` delay cells at their pads and the global-route stage with a setup repair by sizing
and pin swaps, which ended at +0.003 ns with no overflow. Its detailed route, at fourteen threads
(`ROUTE_THREADS=14`; the committed default is 8), took 1,906 s to its first pass, against 13,158 s for r26 on the
flat lookup, and left 5 shorts at one SRAM's pin edge, which the repair stage's route cleared. Detailed routing
lost 1.56 ns against the global route; the repair and ECO stages on the routed wires won back 0.56 ns. On its final
database the sign-off run x4r gives setup -0.928 ns at the slow corner in func and bist (151 endpoints, total -65.1
ns), set by the age queues' `full` flags, which reach every entry of the edge table through trees of eleven and
twelve buffers; -0.991 ns at the `bist_fail` pin; hold -0.133 ns at a few SRAM BIST inputs; and static drop 0.69%
per rail. The rtl, equiv, routing, macros, grid, ir and gatesim checks pass, and the project's own checks pass on
it (`make check-own`). Earlier routed figures: run r12f (record route_04) on the frozen RTL, and runs r25 and r26
(records route_08 and route_09), whose detailed routes stopped in the lookup's crowding; on r26's wires the repair
on routed wires took 0.1 ns off -2.194 ns, since it sizes cells there but does not buffer (run r26e, record
route_10). Run x1 (record route_10), the same netlist without the tree and global-route changes, ended its global
route at -0.803 ns. The detailed-route stage keeps the database of its first pass before the antenna rounds.

The locked limits set no routing top layer, since the sign-off command counts the ports at their bond pads on
TopMetal2. Signal routing on Metal1 to Metal5 is held by the project's own layer check (`make check-layers`),
which passes on x4's final database: 106,087 of 106,144 signal and clock nets wired (the others need none), all
on Metal1 to Metal5 (`make check-own`).

Closed: the specification with its clustering rules, budgets, planned size (78,000 cells, with cells and flops
by unit) and derivation of the design window `W_d` = 491 cycles (doc/spec.rst, doc/interface.rst,
doc/design_review.rst with DR-1 to DR-20); the reference model; the protocol models (`make model`,
doc/protocol_check.rst); the RTL of every unit; the chip testbench, whose ten runs pass on RTL, among them the
stated-mix run at `W_d`; coverage and mutants in CI; the flow from synthesis to a routed, filled GDS with seal
ring (`make route finish`); the hand-off views and their read-back (`make handoff check-views`, tested on r12f's
database); the pinout and the integration notes (doc/pinout.rst, doc/integration.rst); the project's own checks
on the routed database (`make check-own`), which all pass on x4's final database; the rtl, equiv, routing, ir,
macros and grid checks of the sign-off command on x4 (run x4r); global-route overflow and the detailed route of
the current RTL (0 router violations and 0 antenna nets on x4).

Open (each sign-off item of run x4r has its row in signoff/pending):
- Setup at the slow corner: -0.928 ns in func and bist (151 endpoints, total -65.1 ns) on x4, against -2.975 ns
  (2,500 endpoints) on r12f. The global route of x4 met setup (+0.003 ns) and detailed routing lost 1.56 ns, of
  which the repair and ECO stages won back 0.56 ns; they size and buffer drivers but cannot run a buffering
  setup repair on routed wires (RSZ-0075). The worst groups run from the age queues' `full` flags to every entry
  of the edge table through trees of eleven and twelve buffers (over 4 ns); copies of the flag at its loads are
  the next RTL candidate (record route_10). Fences that hold each builder to its SRAMs' channel made global
  placement diverge (GPL-0305, run x2).
- DR-19: -0.991 ns at `bist_fail` and -0.614 ns at `bist_done` on x4; the scan outputs, held low outside shift
  with each chain ending next to its pad, now meet their budget, and port skew is met (0.140 ns).
- Hold: -0.133 ns (slow) and -0.085 ns (fast) in every mode at 3 to 7 SRAM BIST inputs on x4, left by the ECO
  stage, whose hold repair runs before the nets that it has just buffered are routed. The receive inputs of
  shift (-0.817 ns on r12f) now meet hold.
- Slew: 40 SRAM BIST inputs at the slow corner and 24 at the typical and fast corners on x4 (worst `A_BIST_BM` of
  bank 1, 1.187 ns against 0.595 ns); no pin is over its load limit. BIST nets buffered or registered near each
  SRAM are the candidate.
- Clock-pin slew at the typical corner: 297.4 ps at 9 register clock pins on x4 (14 pins, 239.5 ps on r12f).
- Metal density: with the flow's own fill on r12f's GDS (build/flow_fill), the sign-off drc check (run fill_drc,
  -j 2) found no marker in its front-end, well and density decks, and in its back-end deck only the 862
  recommended Pad.fR exit-length markers beside the bond pads that r12f's run also listed and did not count;
  its extra-rules deck, which checks the fill's own spacing, was still running when this was written.
- DR-20: at `W_d` with a quarter of the clusters crossing, 39.4% of the crossing clusters leave as more than one
  cluster in the reference model, because a far-side hit joins an older member record; the split counter does not
  count them. The clustering rules need a change and a review.
- The cell count is about 2.4 times the requirements' estimate of 32,000 (77,660 logic cells and flops in x4's
  synthesis, sign-off run x4r); the locked planned size is 78,000.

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
Verilator, since the chip testbench does not compile in Icarus 13.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs
`signoff run signoff/gansu_roc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement,
the floorplan check (`scripts/check_floorplan.py`) and `signoff run --early` on the placed database. On a clean
clone of 2eb5795 it passed in 18 minutes on 7 cores (57 minutes on one core for 7795c05). The flow's detailed-route
stages use `ROUTE_THREADS` threads (8 unless set; x4 ran at 14), and a route repeats exactly only at the same count.

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make bench` | the testbench runs through the sign-off command, on RTL |
| `make function` | the testbench, coverage and mutants |
| `make place check` | synthesis, pad ring, floorplan, scan flops, power grid, placement and the floorplan check, in build/flow |
| `make cts`, `make route`, `make finish` | clock tree, routing, and the GDS with seal ring and fill, after `make place` |
| `make signoff` | a clean rebuild to GDS, then the whole sign-off run, the project's own checks and the view read-back (outside CI) |
| `make handoff` | the hand-off views in `$(FLOW_OUT)/handoff`: GDS with seal ring and fill, LEF abstract, final netlist, SPEF and Liberty at the slow, typical and fast corners (each Liberty in a session with its corner alone), and the SDC of each mode, from the final database |
| `make check-views` | reads every view back once in a fresh session, and runs the spi and latency runs of the testbench on the netlist |
| `make pinout` | doc/pinout.rst from the database |
| `make check-own` | the project's own checks: four-state, scan shift, spares, decap, signal layers, BIST on a netlist |
| `make power-modes FLOW_OUT=...` | power and static drop of the BIST run and of the zero sweep after reset on a routed database (signoff/gansu_roc_bist.toml, signoff/gansu_roc_sweep.toml), in build/signoff/power_bist and power_sweep |
| `make model` | the Murphi protocol models (installs Debian's rumur if missing) |
| `python3 model/gansu_model.py --self-test` | the reference model's own cases |
| `python3 model/budget.py` | every derived figure that the specification quotes |

The design has one level, so its flat timing is the sign-off command's own.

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
