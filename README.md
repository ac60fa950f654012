# Gansu-ROC

Gansu-ROC is the readout chip behind one 128 x 128-pixel sensor tile of a hybrid-pixel 4D-STEM camera. It takes
time-stamped hits from the pixel chip over a 16-bit link, groups coincident neighbouring hits into clusters across
four 32-column stripes, finds each cluster's entry pixel and its electron count (one to four, against a programmed
single-electron level), and adds the count to a frame histogram. Two histogram buffers of four 512 x 64 SRAM banks
alternate at frame markers, one filling while the other streams out on a 16-bit output link. The chip is built
flat in IHP SG13G2 at 120 MHz with its pad ring, twelve SRAMs and an SPI register port.

![layout](runs/route_10_layout.png)

The picture is the final database of run x4 (record route_10), whose placement run x5h keeps, drawn by `make build/flow_X/reports/final.png`
(flow/lib/picture.py): the twelve SRAMs in blue with their keep-outs, logic cells in red, spare-cell groups in
green and pads in grey. Histogram buffer A lies along the north edge and buffer B along the south, the four cluster
SRAMs stand in facing pairs in the west corners, and the dispatcher, boundary merge and centroid logic fill the
middle of the core. Fill and decap cells are left out.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed timing, slow corner, every mode (ideal clocks) | slack >= -0.42 ns | -0.239 ns in func and bist (one endpoint), +33.90 ns in shift | place_07 |
| Setup, signed off, every mode and corner | slack >= 0 | -0.085 ns at the slow corner in func and bist (14 endpoints, total -0.474 ns, in the boundary merge); met at the typical and fast corners and in shift | x5h (route_11) |
| Hold, signed off, every mode and corner | slack >= 0 | met in every mode at the slow, typical and fast corners | x5h (route_11) |
| Output budgets of the clk test and status pins | 20% of the period against the pin | -0.640 ns at `bist_done` (DR-19); `bist_fail` and the scan outputs met | x5h (route_11) |
| Global route | no overflow | 0 on the RTL of 858a2d9 (run x1) | route_10 |
| Detailed route and antennas | clean | 0 violations and 0 antenna nets after the hold stage; the routing and antenna checks pass | x5h (route_11) |
| Core utilization at RTL freeze | 53% | 52.9% on the frozen outline | place_07, route_03 |
| Static IR drop per rail | 2% at 1.25 times peak power (1.6% at the workload's peak) | 0.69% on VDD and on VSS (8.26 mV at worst), fed at the supply pads, in the workload; on x4, 0.65% in the memory BIST (81.8 mW) and 0.60% in the zero sweep after reset (73.0 mW) | x5h (route_11); power_bist, power_sweep (route_10) |
| DRC, LVS on the final GDS | clean | on x4's GDS: LVS clean (25 of 25 items); every deck of the drc check ran to its end with no marker but the back-end deck's 862 recommended Pad.fR markers, and the command was then killed for want of memory before its verdict, so DRC has no result; the decks have not run on x5h's GDS | x4_decks (route_11) |
| Spare-cell groups | 2% of cell area, every site within 150 um | 2.14% of the cell area (252 groups), farthest free row site 111 um | x5h, `make check-own` |
| Decap share of filler space | at least half | 92.6% of the filler space | x5h, `make check-own` |
| BIST on every SRAM in final-netlist simulation | pass | all 12 pass (`BIST_PASS` 0xFFF, done after 51,260 cycles) on x5h's final netlist (the own check, with reset edges of initial values since d0e1a68) | x5h, `make check-own` |
| Scan shift through every chain of the final netlist | pass | 4 chains (7,573, 7,601, 681 and 65 flops) | x5h, `make check-own` |
| Throughput (`bench_hits_per_kcycle`) | at least 416 | 416.57 in the workload run; 416.57 in the stated-mix run (24.9% of clusters crossing, `SPLIT` 2 of 1,713 registering records against a 1% bar) | x6_function (RTL of f3951e5), +test=workload and +test=mix |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 | x6_function (RTL of f3951e5) |
| Line and branch coverage | 90% | 99.32% of lines, 98.62% of branches | x6_function (RTL of f3951e5) |

The design is not signed off. The figures marked x5h come from the sign-off run x5hr on the final database of run
x5h (record route_11), which ran every check but the drc and lvs decks and ended SIGNOFF FAIL, 23 passed, with
rtl and slack failed and clocks and electrical open. Its rtl check compared x5h's netlist with the RTL of the
checkout it ran from, which is the next netlist's; run x5h_rtl, from a checkout with x5h's RTL, passes it. Its slack
check failed on the open-item row of hold, under which nothing fails any more, and this commit removes the row.
Setup in the boundary merge, DR-19 at `bist_done`, slew at SRAM mask inputs and clock-pin slew stay open.
runs/signoff.csv holds x5hr's figures. The decks ran on x4's GDS (run x4_decks).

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

Run x5h (record route_11) is run x4's netlist and placement (RTL 858a2d9, flow 7795c05 up to the detailed route),
then the repair and ECO stages of 4c92012, which bar delay cells from the repairs on routed wires except hold, and
the hold stage of 86306da. x4's routed repair had taken `sg13g2_dlygate4sd3_1` as its smallest buffer, one of
them 1.8 ns on x4's worst path; without them the repair stage ended at -0.453 ns against x4's -1.245 ns. The hold
stage repairs hold on the ECO's extracted wires and took x4's -0.133 ns at SRAM BIST inputs to a pass. Sign-off run
x5hr gives setup -0.085 ns at the slow corner (14 endpoints, total -0.474 ns, in the boundary merge), -0.640 ns at
`bist_done`, hold met at every corner, and the same slew and clock-pin slew misses as x4. The rtl, equiv,
gatesim, routing, antenna, macros, grid and ir checks pass, and so do the project's own checks and the view
read-back (`make check-views`) on x5h.

Run x6 (record route_11) is the next netlist and flow, from synthesis, on 86306da: the age queues' full select
registered a cycle ahead (RTL f3951e5), pin registers that drive their pads alone, tie cells shared by pin position,
leaf buffers for slow clock pins in the ECO stage, and the hold stage. Its global route ended at -0.425 ns with no
overflow, on five endpoints in the boundary merge, and its detailed route left 192 Metal4 violations at the pin
edge of two histogram SRAMs, of which the repair stage's route left 20; it had not finished at this commit.
Earlier routed figures: run x4 (record route_10), run r12f (record route_04) on the frozen RTL, and runs r25 and
r26 (records route_08 and route_09).

The locked limits set no routing top layer, since the sign-off command counts the ports at their bond pads on
TopMetal2. Signal routing on Metal1 to Metal5 is held by the project's own layer check (`make check-layers`),
which passes on x5h's final database: 106,079 of 106,136 signal and clock nets wired (the others need none), all
on Metal1 to Metal5 (`make check-own`).

Closed: the specification with its clustering rules, budgets, planned size (78,000 cells, with cells and flops
by unit) and derivation of the design window `W_d` = 491 cycles (doc/spec.rst, doc/interface.rst,
doc/design_review.rst with DR-1 to DR-20); the reference model; the protocol models (`make model`,
doc/protocol_check.rst); the RTL of every unit; the chip testbench, whose ten runs pass on RTL, among them the
stated-mix run at `W_d`; coverage and mutants in CI; the flow from synthesis to a routed, filled GDS with seal
ring (`make route finish`); the hand-off views and their read-back (`make handoff check-views`, which pass on
x5h's database); the pinout and the integration notes (doc/pinout.rst, doc/integration.rst); the project's own
checks on the routed database (`make check-own`), which all pass on x5h's final database; hold at every corner
and the rtl, equiv, routing, ir, macros and grid checks of the sign-off command on x5h; LVS on x4's GDS; global-route
overflow and the detailed route (0 router violations and 0 antenna nets on x5h).

Open (each sign-off item of run x5hr has its row in signoff/pending):
- Setup at the slow corner: -0.085 ns in func and bist (14 endpoints, total -0.474 ns) on x5h, in the boundary
  merge (`select_hot` to `direct_col_q`, 19 levels). With delay cells out of the routed repair, x4's -0.928 ns at
  the edge table is gone. On x6's netlist the boundary merge's grant and entry lookup lead at global route
  (-0.425 ns at `row_step`), so the merge's select path is the next RTL candidate (record route_11).
- DR-19: -0.640 ns at `bist_done` on x5h, whose register on x4's placement reaches its pad through a buffer;
  `bist_fail` and the scan outputs meet their budget. The flow of 86306da makes each pin register drive its pad
  alone (+2.11 ns with ideal clocks on x4's placement); its routed figure waits for run x6.
- Slew: 41 SRAM mask inputs at the slow corner and 24 at the typical and fast corners on x5h (worst
  `A_BIST_BM[63]` of bank 1, 1.181 ns against 0.595 ns), tied through tie cells shared across two SRAMs on x4's
  placement; the flow of 86306da shares tie cells by pin position within 40 um (run x6).
- Clock-pin slew at the typical corner: 297.4 ps at 9 register clock pins on x5h, as on x4; the ECO stage of
  86306da gives such pins a leaf buffer of their own (run x6).
- Detailed route of x6: 192 Metal4 shorts and spacing violations at the pin edge of histogram banks 4 and 5, on
  the `A_DIN` nets that reach eight pins a byte lane apart; the repair stage's route left 20 (record route_11).
- DRC: no verdict on the current GDS. On x4's GDS every deck ran to its end with no marker but the 862
  recommended Pad.fR exit-length markers beside the bond pads (density clean with the flow's own fill), and the
  sign-off command's process was then killed for want of memory before it judged them (run x4_decks).
- DR-20: at `W_d` with a quarter of the clusters crossing, 39.4% of the crossing clusters leave as more than one
  cluster in the reference model, because a far-side hit joins an older member record; the split counter does not
  count them. The clustering rules need a change and a review.
- The cell count is about 2.4 times the requirements' estimate of 32,000 (77,660 logic cells and flops in x4's
  synthesis, which x5h keeps); the locked planned size is 78,000.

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
stages use `ROUTE_THREADS` threads (8 unless set; x4 ran at 14, x5 and x5h at 5, x6 at 10), and a route repeats
exactly only at the same count.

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
