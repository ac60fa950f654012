# Gansu-ROC

Gansu-ROC is the readout chip behind one 128 x 128-pixel sensor tile of a hybrid-pixel 4D-STEM camera. It takes
time-stamped hits from the pixel chip over a 16-bit link, groups coincident neighbouring hits into clusters across
four 32-column stripes, finds each cluster's entry pixel and its electron count (one to four, against a programmed
single-electron level), and adds the count to a frame histogram. Two histogram buffers of four 512 x 64 SRAM banks
alternate at frame markers, one filling while the other streams out on a 16-bit output link. The chip is built
flat in IHP SG13G2 at 120 MHz with its pad ring, twelve SRAMs and an SPI register port.

![placement](runs/place_07.png)

The picture is the placement of run place_07 on the frozen RTL: histogram buffer A along the north edge, buffer B
along the south, the four cluster SRAMs in facing pairs in the west corners with a free column beside them, pads
all round.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Placed timing, slow corner, every mode (ideal clocks) | slack >= -0.42 ns | -0.239 ns in func and bist (one endpoint), +33.90 ns in shift | place_07 |
| Timing after the tree, slow corner, func | slack >= 0 | -0.832 ns, TNS -98.6 ns; hold met at both corners | route_01 |
| Global route | no overflow | 0, with adjustments of 0.3, 0.2 and 0.1 on Metal2 to Metal4 | route_01 |
| Core utilization at RTL freeze | 53% | 52.9% on the frozen outline | place_07 |
| Static IR drop per rail | 5% | not run | |
| Antenna, DRC, LVS on the final GDS | clean | not run | |
| Spare-cell groups | 2% of cell area, every site within 150 um | 2.17% (221 groups), farthest free row site 127 um | place_07 |
| Decap share of filler space | at least half | 93.6% before detailed routing | route_01 |
| BIST on every SRAM in final-netlist simulation | pass | passes on the synthesized netlist; final netlist not run | check-bist |
| Throughput (`bench_hits_per_kcycle`) | at least 416 | 416.57 | bench, +test=workload |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 20 of 20 | function |
| Line and branch coverage | 90% | 99.30% of lines, 98.58% of branches | function |

The design is not signed off. No run has reached SIGNOFF PASS.

## Status

RTL freeze is declared at commit 08e6423. After it an RTL change needs a reason from a report, a review or a
failing test. The die outline is frozen at 3,528 x 2,940 um with a core box of 2,787.84 x 2,196.18 um at
(370.08, 370.44), where the placed design fills 52.9% of the core (run place_07). Placement, throughput, mutant
and coverage figures come from commit d0e2fca (CI on a clean clone gives the same placement), the spare share
from the placement of the spare change after it, with the same slack (record place_07), and the clock tree and
global route from run r10 on the placement of d0e2fca (record route_01).

Closed: the specification with its clustering rules, budgets and derivation of the design window `W_d` = 491
cycles (doc/spec.rst, doc/interface.rst, doc/design_review.rst with DR-1 to DR-18); the reference model; the
protocol models (`make model`, doc/protocol_check.rst); the RTL of every unit; the chip testbench, whose nine runs
pass; coverage and mutants in CI; the flow through placement with stitched scan chains and the floorplan check;
placed timing within 5% of the period in every mode; the clock tree, with setup and hold repair at both corners,
and global routing without overflow.

Open:
- Detailed routing, the GDS with seal ring and metal fill, and the full `signoff run` in every mode and corner
  have not completed on the frozen design. Decap fills 93.6% of the filler space before detailed routing (run
  r10). The first detailed routes (on older floorplans) left about 92,000 violations after their first
  iteration, nearly all on Metal2, which a global route without adjustments had filled to its last track, and
  r10's detailed route, with adjustments, had not finished at this commit (record route_01).
- Setup after the tree is -0.832 ns at the slow corner (record route_01), from the merge's entry lookup and the
  edge-table decisions in `hit_dispatch`.
- The own checks that need a routed database (decap share, BIST on the final netlist) stand in signoff/pending,
  Scan shift through every chain passes on the placed database, BIST
  on the synthesized netlist, and the four-state run on the RTL (`make check-own`, run r10).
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

Known misses of the tests: two mutants survive and cannot be seen at the ports. `A_BIST_WEN` of bank A0 stuck at
its select writes during every BIST read, which the kit model then reads back unchanged, and the first stage of
the SPI toggle synchronizer without reset can only raise requests that use held words reset by `rst_n`. The frames
case that catches the stuck bit of the age queue's `next_time` depends on the power-up phase at which its burst
leaves the FIFO; the same case in the edges run, at the other phase, catches nothing today. The bench runs total
about 41 s against the 40 s aim.

## Use

The test command is `make ci`, which `.ci/run` calls after installing what it needs. It runs
`signoff run signoff/gansu_roc.toml --only lock,design,bench,coverage,mutants`, the flow through global placement,
the floorplan check (`scripts/check_floorplan.py`) and `signoff run --early` on the placed database. On a clean
clone of 08e15ff it passed in 21 minutes on 4 cores, with the placement figures of record place_07.

| Command | What it does |
|---|---|
| `make ci` | the checks above |
| `make bench` | the testbench runs through the sign-off command, on RTL |
| `make function` | the testbench, coverage and mutants |
| `make place check` | synthesis, pad ring, floorplan, scan flops, power grid, placement and the floorplan check, in build/flow |
| `make cts`, `make route`, `make finish` | clock tree, routing, and the GDS with seal ring and fill, after `make place` |
| `make signoff` | a clean rebuild to GDS, then the whole sign-off run and the project's own checks (outside CI) |
| `make check-own` | the project's own checks: four-state, scan shift, spares, decap, BIST on a netlist |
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
