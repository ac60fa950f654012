# Gansu-ROC

Gansu-ROC is the readout chip behind one 128 x 128-pixel sensor tile of a hybrid-pixel 4D-STEM camera. It takes
time-stamped hits from the pixel chip over a 16-bit link, groups coincident neighbouring hits into clusters across
four 32-column stripes, finds each cluster's entry pixel and its electron count (one to four, against a programmed
single-electron level), and adds the count to a frame histogram. Two histogram buffers of four 512 x 64 SRAM banks
alternate at frame markers, one filling while the other streams out on a 16-bit output link. The chip is built
flat in IHP SG13G2 at 120 MHz with its pad ring, twelve SRAMs and an SPI register port.

![layout](runs/route_04_layout.png)

The picture is the routed database of run r12f (record route_04), drawn by `make build/flow_X/reports/final.png`
(flow/lib/picture.py): the twelve SRAMs in blue with their keep-outs, logic cells in red, spare-cell groups in
green and pads in grey. Histogram buffer A lies along the north edge and buffer B along the south, the four cluster
SRAMs stand in facing pairs in the west corners, and the dispatcher, boundary merge and centroid logic fill the
middle of the core. Fill and decap cells are left out.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed timing, slow corner, every mode (ideal clocks) | slack >= -0.42 ns | -0.239 ns in func and bist (one endpoint), +33.90 ns in shift | place_07 |
| Setup, signed off, every mode and corner | slack >= 0 | -2.975 ns at the slow corner in func and bist (2,500 endpoints); met at the typical and fast corners and in shift | route_04 |
| Hold, signed off, every mode and corner | slack >= 0 | met in func and bist (+0.044 ns); -0.817 ns in shift at the receive inputs (slow) | route_04 |
| Output budgets of the clk test and status pins | 20% of the period against the pin | -2.609 ns at `scan_out[1]` (DR-19) | route_04 |
| Global route | no overflow | 0 on the RTL of 858a2d9 (run x1) | route_10 |
| Detailed route and antennas | clean | 0 violations, 0 antenna nets after two diode rounds | route_03 |
| Core utilization at RTL freeze | 53% | 52.9% on the frozen outline | place_07, route_03 |
| Static IR drop per rail | 2% at 1.25 times peak power (1.6% at the workload's peak) | 0.678% on VDD, 0.638% on VSS, fed at the supply pads | route_04 |
| DRC, LVS on the final GDS | clean | LVS clean; DRC misses only metal density on Metal2 to Metal5 (M2.j, MxFil.h) with the kit's fill; with the own fill of 4c6fdd6 the sign-off drc check's front-end, well and density decks find nothing and its back-end deck only the 862 recommended Pad.fR markers that r12f's run also listed; its extra-rules deck had not finished at this commit | route_04, fill_drc |
| Spare-cell groups | 2% of cell area, every site within 150 um | 2.16% of the cell area (252 groups), farthest free row site 111 um | route_04 |
| Decap share of filler space | at least half | 93.5% of the filler space | route_04 |
| BIST on every SRAM in final-netlist simulation | pass | all 12 pass (`BIST_PASS` 0xFFF), `ID` read right, on r12f's final netlist (the own check, with reset edges of initial values since d0e1a68) | route_04 |
| Scan shift through every chain of the final netlist | pass | 4 chains (7,497, 7,490, 681 and 65 flops) | route_04 |
| Throughput (`bench_hits_per_kcycle`) | at least 416 | 416.57 in the workload run; 416.57 in the stated-mix run (24.9% of clusters crossing, `SPLIT` 2 of 1,713 registering records against a 1% bar) | x1_function (858a2d9), +test=workload and +test=mix |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 | sign-off run x1_function (858a2d9) |
| Line and branch coverage | 90% | 99.32% of lines, 98.62% of branches | x1_function (858a2d9) |

The design is not signed off. The whole sign-off run of record route_04 ran on the repaired, routed database of
run r12; what failed stands in signoff/pending.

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

The figures of the routed design come from run r12f (record route_04): synthesis to placement of commit
002b0bd, the clock tree to detailed routing of commits cfc34ea and b97b70b and the repair stage of b97b70b (run
r12, record route_03), with 72 net names changed in a copy as the flow names them since 8de4789. Its whole
sign-off run used the configuration of a3cbd87; the timing checks ran again with the committed constraints.
No sign-off run has read a database of the current RTL. Runs r15 to r24 (records route_07 and route_08) were
judged at placement, after the tree and at global route. The detailed routes of runs r25 and r26 (RTL of
d0e1a68, records route_08 and route_09) stopped at the router's iteration limit with 153 and 208 violations,
most in one strip of Metal2 where the lookup's tracker outputs converged; on r26's extracted wires, before any
repair, setup at the slow corner was -2.194 ns in func and bist, set by the edge table's decisions and the
lookup, and the repair on routed wires took only 0.1 ns off it, since it sizes cells there but does not buffer
(run r26e, record route_10).

The flow of 858a2d9 (run x1, record route_10) places at a density of 0.48 with routability-driven global placement.
Its global route has no overflow and setup at the slow corner of -0.803 ns (total -2.5 ns) after its antenna
repair, against -0.847 ns (total -214.9 ns) for r26. The misses left are 40 bits of two builders' record stage,
each behind one size-1 gate that drives a wire round its SRAM, and five `tx_data` outputs, whose last delay cell
drives the wire to the pad. The detailed route of x1, at ten threads, left 49,210 violations after its first
iteration, against 64,133 for r26, and was still running at this commit.
The detailed-route stage keeps the database of its first pass before the antenna rounds.

The locked limits set no routing top layer, since the sign-off command counts the ports at their bond pads on
TopMetal2. Signal routing on Metal1 to Metal5 is held by the project's own layer check (`make check-layers`),
which passes on r12f's database: 109,515 signal and clock nets wired on Metal1 to Metal5 and the vias between
them, none above, and 57 pad-to-bond-pad nets joined by abutment.

Closed: the specification with its clustering rules, budgets, planned size (78,000 cells, with cells and flops
by unit) and derivation of the design window `W_d` = 491 cycles (doc/spec.rst, doc/interface.rst,
doc/design_review.rst with DR-1 to DR-20); the reference model; the protocol models (`make model`,
doc/protocol_check.rst); the RTL of every unit; the chip testbench, whose ten runs pass on RTL, among them the
stated-mix run at `W_d`; coverage and mutants in CI; the flow from synthesis to a routed, filled GDS with seal
ring (`make route finish`); the hand-off views and their read-back (`make handoff check-views`, tested on r12f's
database); the pinout and the integration notes (doc/pinout.rst, doc/integration.rst); the project's own checks
on the routed database (`make check-own`), of which the BIST check now passes on r12f's netlist; the rtl check
on the netlist of the new RTL (run rtl_r18, on r18's database after the tree: 16,029 of 16,053 registers proved,
the other 24 without difference in 64 random runs of 20,000 cycles).

Open (each sign-off item of r12f has its row in signoff/pending):
- Setup at the slow corner. Signed off: -2.975 ns in func and bist (2,500 endpoints) on r12f. The correlation of
  record route_07 traced the loss from placement to routing to size-1 buffers that the repair stage put on long
  nets by wire load, clock skew at the clock gates, the tree's repeaters every 100 um and a builder placed on both
  sides of an SRAM. The flow now keeps size-1 buffers out, spaces the repeaters 300 um, repairs to a margin,
  times clock-gate enables early at placement and takes out the chains of rebuffering. The edge table's decisions
  are off the clock gates since 5748e47. On the global route of run x1 (858a2d9) the worst slack is -0.803 ns
  (total -2.5 ns), above the 0.2 ns at which a detailed route should start: two builders' record stage, each
  behind one size-1 gate on a wire round its SRAM, and five `tx_data` outputs (record route_10). The setup repair
  on the global route stopped on CUGR's routes (RSZ-0074) with buffering on, and the repair on routed wires sizes
  but does not buffer (RSZ-0075, run r26e). Fences that hold each builder to its SRAMs' channel made global
  placement diverge (GPL-0305, run x2).
- Detailed routing: the routes of r25 and r26 stopped at the router's iteration limit with 153 and 208
  violations in the crowding of the dispatcher's lookup stage, over three hours to the first pass (records
  route_08 and route_09). With the lookup read by stripe (858a2d9) the busiest window of long nets at placement
  holds 458 against 561 on the flat lookup (run g6), and lies in the edge table (record route_10).
- Hold in shift at the receive inputs, -0.817 ns on r12f: the tree and global-route stages now repair hold
  against shift's 0 ns minimum delay too; not yet signed off.
- DR-19: the scan outputs are held low outside shift and each chain ends on the flop nearest its pad; `bist_done`
  and `bist_fail` come from pin registers beside their pads on a branch from the clock pad. Not yet signed off.
- Clock-pin slew at the typical corner: 14 register clock pins over 150 ps on r12f.
- Metal density: with the flow's own fill on r12f's GDS (build/flow_fill), the sign-off drc check (run fill_drc,
  -j 2) found no marker in its front-end, well and density decks, and in its back-end deck only the 862
  recommended Pad.fR exit-length markers beside the bond pads that r12f's run also listed and did not count;
  its extra-rules deck, which checks the fill's own spacing, was still running when this was written.
- DR-20: at `W_d` with a quarter of the clusters crossing, 39.4% of the crossing clusters leave as more than one
  cluster in the reference model, because a far-side hit joins an older member record; the split counter does not
  count them. The clustering rules need a change and a review.
- The cell count is about 2.4 times the requirements' estimate of 32,000 (77,606 cells in run r16's synthesis);
  the locked planned size is 78,000.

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
clone of ba9877a it passed in 36 minutes on 8 cores shared with a sign-off drc run; placement with its setup repair
takes 13 of them.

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
