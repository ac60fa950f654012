# Gansu-ROC

Gansu-ROC is the readout chip behind one 128 x 128-pixel sensor tile of a hybrid-pixel 4D-STEM camera. It takes
time-stamped hits from the pixel chip over a 16-bit link, groups coincident neighbouring hits into clusters across
four 32-column stripes, finds each cluster's entry pixel and its electron count (one to four, against a programmed
single-electron level), and adds the count to a frame histogram. Two histogram buffers of four 512 x 64 SRAM banks
alternate at frame markers, one filling while the other streams out on a 16-bit output link. The chip is built
flat in IHP SG13G2 at 120 MHz with its pad ring, twelve SRAMs and an SPI register port.

![layout](runs/route_03.png)

The picture is the GDS of run route_03 (Metal2 to TopMetal2 only): histogram buffer A along the north edge,
buffer B along the south, the four cluster SRAMs in facing pairs in the west corners, pads and seal ring all
round.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed timing, slow corner, every mode (ideal clocks) | slack >= -0.42 ns | -0.239 ns in func and bist (one endpoint), +33.90 ns in shift | place_07 |
| Setup, signed off, every mode and corner | slack >= 0 | -2.975 ns at the slow corner in func and bist (2,500 endpoints); met at the typical and fast corners and in shift | route_04 |
| Hold, signed off, every mode and corner | slack >= 0 | met in func and bist (+0.044 ns); -0.817 ns in shift at the receive inputs (slow) | route_04 |
| Output budgets of the clk test and status pins | 20% of the period against the pin | -2.609 ns at `scan_out[1]` (DR-19) | route_04 |
| Global route | no overflow | 0 | route_03 |
| Detailed route and antennas | clean | 0 violations, 0 antenna nets after two diode rounds | route_03 |
| Core utilization at RTL freeze | 53% | 52.9% on the frozen outline | place_07, route_03 |
| Static IR drop per rail | 2% at 1.25 times peak power (1.6% at the workload's peak) | 0.678% on VDD, 0.638% on VSS, fed at the supply pads | route_04 |
| DRC, LVS on the final GDS | clean | LVS clean; DRC misses only metal density on Metal2 to Metal5 (M2.j, MxFil.h) | route_04 |
| Spare-cell groups | 2% of cell area, every site within 150 um | 2.16% of the cell area (252 groups), farthest free row site 111 um | route_04 |
| Decap share of filler space | at least half | 93.5% of the filler space | route_04 |
| BIST on every SRAM in final-netlist simulation | pass | all 12 pass (`BIST_PASS` 0xFFF), but the check fails: the first SPI read after reset returned 0000 for the ID register | route_04 |
| Scan shift through every chain of the final netlist | pass | 4 chains (7,497, 7,490, 681 and 65 flops) | route_04 |
| Throughput (`bench_hits_per_kcycle`) | at least 416 | 416.57 | bench, +test=workload |
| Mutants | 85% of 30, 70% of 20 in control logic | 29 of 30, 20 of 20 | sign-off run sram_model |
| Line and branch coverage | 90% | 99.30% of lines, 98.58% of branches | function |

The design is not signed off. The whole sign-off run of record route_04 ran on the repaired, routed database of
run r12; what failed stands in signoff/pending.

## Status

RTL freeze is declared at commit 08e6423. After it an RTL change needs a reason from a report, a review or a
failing test; none has been made. The die outline is frozen at 3,528 x 2,940 um with a core box of
2,787.84 x 2,196.18 um at (370.08, 370.44), where the placed design fills 52.9% of the core (run place_07).

The figures of the routed design come from run r12f (record route_04): synthesis to placement of commit
002b0bd, the clock tree to detailed routing of commits cfc34ea and b97b70b and the repair stage of b97b70b (run
r12, record route_03), with 72 net names changed in a copy as the flow names them since 8de4789. Its whole
sign-off run used the configuration of a3cbd87; the timing checks ran again with the committed constraints.
The placement, mutant and coverage figures come from commit d0e2fca (record place_07).

The locked limits set no routing top layer, since the sign-off command counts the ports at their bond pads on
TopMetal2. Signal routing on Metal1 to Metal5 is held by the project's own layer check (`make check-layers`),
which passes on r12f's database: 109,515 signal and clock nets wired on Metal1 to Metal5 and the vias between
them, none above, and 57 pad-to-bond-pad nets joined by abutment.

Closed: the specification with its clustering rules, budgets and derivation of the design window `W_d` = 491
cycles (doc/spec.rst, doc/interface.rst, doc/design_review.rst with DR-1 to DR-19); the reference model; the
protocol models (`make model`, doc/protocol_check.rst); the RTL of every unit; the chip testbench, whose nine runs
pass on RTL and on the routed netlist; coverage and mutants in CI; the flow from synthesis to a routed, filled GDS
with seal ring (`make route finish`); the project's own
checks on the routed database (`make check-own`).

Open (each sign-off item has its row in signoff/pending):
- Setup at the slow corner, -2.975 ns in func and bist (2,500 endpoints) after the repair stage: size-1 gates and
  fanout buffers drive nets that detailed routing took round the SRAMs and crowded channels (an o21ai_1 into
  361 fF at 5.3 ns of slew), which also break the slew and load limits at 93 and 71 pins. repair_timing on the
  routed database could not buffer them (RSZ-0075). A timing ECO stage after the repair stage
  (`flow/gansu_roc/eco.tcl`) strengthens such drivers by size or by a buffer beside them, except in bins that
  cells already fill to 70%; without that limit routing did not converge (record route_05), and with it most of
  the worst drivers stay as they are (record route_06). The remedy lies in placement.
- Hold in shift at the receive inputs, -0.817 ns: shift gives them a minimum input delay of 0 ns against func's
  1.0 ns, and the repair stage of r12 repaired hold with func's. The repair and ECO stages now repair hold
  against 0 ns on those inputs (43 hold buffers in run r14, not yet signed off).
- DR-19: the clk test and status outputs cannot meet 20% of the period against the pin with a 3.3 ns clock tree
  and 16 mA pads into 5 pF. The register at the end of scan chain 1 is also clocked 0.60 ns after the mean of
  the port registers (at most 0.5).
- Clock-pin slew at the typical corner: 14 register clock pins over 150 ps (worst 239.5 ps).
- Metal density: the kit's metal fill left Metal2 at 32.8% of the die (at least 35%) and most 800 um windows
  of the core on Metal2 to Metal5 under 25%. The flow now fills Metal1 to Metal5 with its own denser fill
  (`flow/lib/metal_fill.py`, record route_06). The kit's density deck, run by hand on r12f's database with it,
  finds only Metal2 short (28.2% of the die, 8 windows from 23.0% to 24.9%); the sign-off's drc check has not
  yet run on it.
- The rtl check finds 27 registers whose next states differ, each through one of 28 RTL registers that synthesis
  merged into an equal register or a constant; equiv and gatesim pass.
- Setup repair at global route is left out: it stopped once on a lost guide (GRT-0703) and once with a
  segmentation fault (record route_01).
- The head copies in `age_queue` (and the edge table's row registers) have no reset. A netlist of an earlier RTL
  (c6c9bb3) showed `tx_valid` unknown in the four-state run because ABC built a NAND of such a flop and its
  inverse, which the cell models cannot resolve. Current netlists pass, but a later synthesis can bring the X
  back; putting those registers on the core reset is the remedy, not made since RTL freeze.
- The workload run meets the bar on split crossing clusters trivially (no splits), because its generator keeps
  hits away from nearly full edges; the overload case of the edges run counts splits exactly.
- The cell count is about 2.4 times the plan's estimate of 32,000 (77,756 logic and sequential cells, run
  synth_02), and `BM_ENTRIES` is kept at 16 because 8 entries sustain only 2% of crossing clusters at `W_d`
  (run synth_01).

Known misses of the tests: one mutant survives and cannot be seen at the ports. The first stage of the SPI
toggle synchronizer without reset differs only when `clk` is stopped through a reset in test mode, where it
raises two requests with the reset address (a read of `ID` and an ignored write). The testbench's SRAM models
(tb/sram_models.sv, named as the macros' models in signoff/gansu_roc.toml) check the macros' pin rules in every
run: no access next to a change of `A_BIST_EN`, `A_DLY` tied to 1, and no write-through, which the design never
uses; the last catches `A_BIST_WEN` stuck at its select, whose BIST reads the kit's model would pass. The frames
case that catches the stuck bit of the age queue's `next_time` depends on the power-up phase at which its burst
leaves the FIFO; the same case in the edges run, at the other phase, catches nothing today. The bench runs took
55 s in all in the run sram_model, against the 40 s aim. The own BIST check read the ID register as 0000 in the routed netlists of r10 and of r12f
(its first SPI read after reset) while the later reads were right; on r12's netlist before the repair stage it
read right. The cause was not found, and the check fails on r12f.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs
`signoff run signoff/gansu_roc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement,
the floorplan check (`scripts/check_floorplan.py`) and `signoff run --early` on the placed database. On a clean
clone of 057390c it passed in 22 minutes on 5 cores shared with a routing run.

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
