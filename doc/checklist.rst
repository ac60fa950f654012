==========================
Gansu-ROC checklist record
==========================

Gansu-ROC is handed to chip integration with this record. Every target of the specification and of the
requirements is listed with its limit, the figure measured, the run that measured it and whether the figure meets
the limit.

Release 1.1 is the design of commit 5bfb645: release 1.0's tree with eco/release_1_1.patch applied in the
patched copy (``make eco-src``). Its release run rel3 (``make eco-release`` on a clean clone with an empty build
folder, record release_02) built the chip from synthesis to the GDS with seal ring and fill on release 1.0's
floorplan, and its sign-off run under the release bars, with an empty open-item list, ended::

    SIGNOFF PASS gansu_roc: 30 passed; not applicable: lock, rebuilt, levels, faults

The copy has no lock beside it, so its lock item had nothing to compare, and run rel3_lock compared the locked
limits in the clone. The project's own checks, the view read-back, the power modes and the pinout check ran on the
same database in the same run. Every figure below is rel3's unless the Run column names another run. A target that the sign-off command
does not measure is judged by one of the project's own checks, named by the key that it prints. Release 1.0's
record is this file at commit 0347b3e.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 42 30 14

   * - Run
     - Content
     - Commits
     - Record
   * - r10
     - Synthesis and placement of release 1.0's frozen RTL on the frozen outline
     - RTL 08e6423, flow settings 39376cb
     - place_07
   * - rel3
     - ``make eco-release``: synthesis of release 1.1's RTL to the final, routed and filled database and its GDS
       on release 1.0's floorplan, the sign-off command under the release bars with every check, ``make
       check-own``, ``make handoff check-views``, ``make power-modes`` and ``make pinout-check``
     - Clean clone, started at 2ee82b4 and moved on to 5bfb645 while it ran (record release_02);
       ``ROUTE_THREADS`` 10 to the detailed route and 14 from the repair stage
     - release_02
   * - rel3_record
     - ``signoff run --record --only bench,size,placement,routing,power,slack,exceptions,constrained`` on
       rel3's final database, which wrote runs/signoff.csv
     - rel3's copy, refreshed from d94e84a
     - release_02
   * - rel3_decks
     - The drc check on rel3's GDS outside the release bars, with the kit's extra rules
     - rel3's copy, refreshed from d94e84a
     - release_02
   * - rel3_lock
     - ``signoff run signoff/gansu_roc.toml --only lock,design`` in rel3's clone, which compares the locked
       limits; the copy's own lock item has no lock beside it to compare
     - 5bfb645
     - release_02

Timing
======

Timing is closed at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners for hold, in the
func, shift and bist modes. The constraints set a 120 MHz core clock (8.333 ns), 250 ps setup and 50 ps hold
uncertainty and 5 % derates on cells and nets (0.95 early, 1.05 late). Timing is taken from extracted parasitics at
every corner.

.. list-table::
   :header-rows: 1
   :widths: 22 18 28 14 18

   * - Target
     - Limit
     - Measured
     - Run
     - Status
   * - Core clock, derates and uncertainty in the constraints
     - 8.333 ns, 5 %, 250 ps and 50 ps
     - The sdc check holds period, derate and uncertainty in every mode at three corners, clk at 8.333 ns
     - rel3
     - met
   * - Setup, func, slow corner
     - slack at least 0
     - +0.121 ns (``stage2_addr[0]`` to ``stage3_record[35]`` in stripe 2's record builder)
     - rel3
     - met
   * - Setup, bist, slow corner
     - slack at least 0
     - +0.121 ns, the same path
     - rel3
     - met
   * - Setup, shift, slow corner
     - slack at least 0
     - +31.323 ns (``scan_out[0]``'s output budget)
     - rel3
     - met
   * - Output setup of the clk test and status pins, func and bist, slow corner
     - 20 % of the clk period outside the chip
     - +0.426 ns at ``bist_fail``, the worst; ``bist_done`` and the scan outputs met
     - rel3
     - met (DR-19)
   * - Hold, func, bist and shift
     - slack at least 0 at the slow and fast corners
     - +0.150 ns at the slow corner and +0.050 ns at the fast corner (a scan input of the dispatcher's
       ``frame_bits``), +0.086 ns at the typical corner
     - rel3
     - met

Setup at the typical and fast corners is met in every mode, by +2.769 ns and +3.402 ns at the worst endpoint.

The setup misses of the earlier databases ran from the edge table's link registers to the enables of the
trackers' row clock gates, whose clock pins the tree reaches about 1 ns before their registers (record route_12),
and through weak drivers on routed wires. The ECO stage delays the clock of such gates and strengthens slow
drivers, and the hold stage delays the clock of registers that miss by under 0.15 ns while their outputs have
time to spare, and strengthens the drivers of larger misses in any bin (records route_13 and release_01). In
rel3 the routed misses came from weak drivers on long wires at a cluster SRAM's BIST comparator, which the ECO
stage strengthened. The hold stage's database then missed the output budget of ``bist_done`` by 0.038 ns, and the
closure stage put a strong buffer beside its pin register to drive the pad (record release_02).

Throughput and latency
======================

The throughput runs send the design workload at the design window ``W_d`` = 488 cycles and the full link rate. The
full link rate is one hit per 2.4 core cycles, 416.7 hits per 1,000 cycles, and the locked limits set the goal at
416. The bench figures are those of rel3's bench check, on the RTL of the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 22 18 28 14 18

   * - Target
     - Limit
     - Measured
     - Run
     - Status
   * - Throughput, workload run (``bench_hits_per_kcycle``)
     - at least 416 hits per 1,000 core cycles
     - 416.58 (14,773 hits in 35,463 cycles)
     - rel3, ``+test=workload``
     - met
   * - Throughput goal of the locked limits
     - at least 416
     - 416.58, the goals check passes
     - rel3
     - met
   * - Throughput, mix run
     - at least 416
     - 416.57 (14,762 hits in 35,437 cycles)
     - rel3, ``+test=mix``
     - met
   * - Crossing share, mix run
     - a quarter of the clusters
     - 24.9 % (1,467 of 5,884 clusters)
     - rel3, ``+test=mix``
     - met
   * - Split share, mix run
     - ``SPLIT`` at most 1 % of the registering records
     - 0 of 1,851 (0.00 %), and 0 of 1,467 crossing clusters left split for want of an entry (model)
     - rel3, ``+test=mix``
     - met
   * - Crossing clusters issued in parts, mix run
     - no more often than clusters inside a stripe (DR-20)
     - 13 of 1,467 crossing clusters (0.89 %) against 139 of 3,200 clusters inside a stripe (4.34 %), in the
       reference model that the run matches
     - rel3, ``+test=mix``
     - met
   * - Latency, input pad register to histogram write
     - ``W`` + 32 cycles, seen at the pins as ``tx_first`` at most ``W`` + 40 cycles after the marker's capture
     - 510.1 cycles at ``W`` = 488 (bound 520) and 38.1 cycles at ``W`` = 16 (bound 48), the slowest of five
       isolated hits each; ``tx_first`` 515.3 and 42.5 cycles after the marker's capture (bounds 528 and 56)
     - rel3, ``+test=latency``
     - met

The workload run draws a quarter of its clusters across a stripe edge and fails when ``SPLIT`` exceeds 1 % of the
registering records. It passed, but it prints neither share, so the shares above are those of the mix run.

The latency run takes each isolated hit from the ``rx_clk`` edge that captures its second beat to its write in the
bank SRAM's model, and fails above ``W`` + 32 cycles. rel3's gatesim check passes the latency run, with every other
testbench run, on the synthesized and final netlists from four start states.

Floorplan and power
===================

Utilization counts the standard cells after placement and scan insertion, without fill, decap or spares, plus the
SRAMs, over the core box. The static drop limit is 2 % at 1.25 times peak power, which is 1.6 % per rail at the
workload's peak, with the five supply pads of each rail as the only sources.

.. list-table::
   :header-rows: 1
   :widths: 22 18 28 14 18

   * - Target
     - Limit
     - Measured
     - Run
     - Status
   * - Core utilization at RTL freeze
     - 53 %, within 3 points in the floorplan check
     - 52.9 % for release 1.0 (1.752 mm2 of cells and 1.484 mm2 of SRAM in 6.123 mm2); 54.4 % for release
       1.1 in rel3's placement (1.845 mm2 of cells), which the floorplan check passes
     - r10; rel3, ``scripts/check_floorplan.py``
     - met
   * - Die outline
     - ratio 1.2, die area at most 10,372,320 um2
     - 3,528 x 2,940 um (10,372,320 um2), core box 2,787.84 x 2,196.18 um; the goals check passes
     - rel3
     - met
   * - Static IR drop, VDD
     - 1.6 % at the workload's peak
     - 0.724 % (8.69 mV)
     - rel3
     - met
   * - Static IR drop, VSS
     - 1.6 % at the workload's peak
     - 0.734 % (8.81 mV)
     - rel3
     - met
   * - Static IR drop in the BIST run
     - 1.6 %
     - 0.697 % on VDD, 0.707 % on VSS, from 86.19 mW
     - rel3, power_bist
     - met (DR-9)
   * - Static IR drop in the zero sweep of the banks
     - 1.6 %
     - 0.641 % on VDD, 0.649 % on VSS, from 76.81 mW
     - rel3, power_sweep
     - met (DR-5)

The drop was computed from 87.14 mW of the workload run in func at the typical corner. Scaled by 1.25 it is
0.91 % on VDD and 0.92 % on VSS.

``make power-modes`` computed power and drop on rel3's final database over the memory BIST of the bist run and
over the zero sweep of the banks after reset in the workload run (274.3 to 34,139.6 ns), at the typical corner in
func. Both lie below the workload's power, as the specification estimates, since BIST and the zero sweep use one
SRAM at a time (DR-9 and DR-5 of the design review).

The sign-off figure ``utilisation_pct`` of rel3, 59.1 %, counts the 117,578 placed cells of the routed design with
its tree and repair buffers, which is not the measure that the target names.

Physical verification
=====================

The GDS of rel3 carries the seal ring, the kit's Activ, poly and top-metal fill and the flow's own fill on Metal1
to Metal5. The decks ran on it with no waiver.

.. list-table::
   :header-rows: 1
   :widths: 22 18 28 14 18

   * - Target
     - Limit
     - Measured
     - Run
     - Status
   * - Antenna
     - no violation
     - 0 nets
     - rel3
     - met
   * - DRC
     - clean
     - 0 markers from 591 KLayout rules and the density deck (7,576 s); the GDS holds every shape and cell of the database
     - rel3
     - met
   * - DRC with the kit's extra rules
     - clean
     - not judged: the run ended in an error, because the first part of the extra rules had not finished after the command's 180-minute time-out
     - rel3_decks
     - open
   * - LVS
     - clean
     - 25 of 25 items; 339,821 instances, 117,706 nets and 61 ports compared (5,964 s)
     - rel3
     - met
   * - Signal routing on Metal1 to Metal5
     - no signal or clock wire above Metal5
     - 112,815 of 112,872 signal and clock nets wired (the others need none), all on Metal1 to Metal5 (``layers_signal``)
     - rel3, ``make check-own``
     - met
   * - Routing rules
     - no violation, open or short
     - 0 violations, no open net of 112,872 signal nets and no short (5 of 5 items)
     - rel3
     - met

The antenna check skips the inputs of ``bondpad_70x70`` and ``sg13g2_IOPadOut16mA``, whose LEF gives no gate area.
LVS and DRC treat the SRAMs and pad cells as black boxes, and DRC does not count the pad-exit markers inside them
where a bond pad meets its pad cell (862 of them). Under the release bars the drc check leaves out the kit's extra
rules for a design of over 10,000 cells; run rel3_decks ran them outside those bars on the same GDS.

Test and own checks
===================

.. list-table::
   :header-rows: 1
   :widths: 22 18 28 14 18

   * - Target
     - Limit
     - Measured
     - Run
     - Status
   * - Spare-cell groups
     - 2 % of standard-cell area, every row site within 150 um of a group
     - 270 groups, 2.04 % of cell area, farthest free row site 105 um (``spares_groups``)
     - rel3, ``make check-own``
     - met
   * - Decap share
     - at least half of the filler space
     - 92.0 % of 2,067,592 um2, 160,335 decap and 61,551 fill cells (``decap_share``)
     - rel3, ``make check-own``
     - met
   * - BIST on every SRAM, final-netlist simulation
     - all 12 SRAMs pass
     - ``BIST_PASS`` 0xFFF, ``bist_fail`` 0, done after 51,260 cycles (``bist_final``)
     - rel3, ``make check-own``
     - met
   * - Scan shift through every chain
     - every chain shifts
     - 4 chains of 7,609 (clk), 7,640 (clk), 681 (rx_clk) and 65 (spi_sck) flops (``scan_shift``)
     - rel3, ``make check-own``
     - met
   * - Four-state run
     - no control output unknown after reset
     - 0 unknown samples on release 1.1's RTL (``fourstate_rtl``)
     - rel3, ``make check-own``
     - met
   * - Hold of the ``spi_cs_n`` clear at the write capture
     - hold slack at least 0 in every mode and corner, through the clear pins of the SPI registers
     - 143 endpoints in func and bist at each corner; hold +0.728, +0.341 and +0.156 ns at the slow, typical and fast corners at worst (``out_shift[6]``), and +0.942, +0.478 and +0.248 ns at the write capture; setup and recovery +20.209 ns at worst; in shift no path from ``spi_cs_n`` through a clear pin, since ``test_mode`` selects ``rst_n`` (``clear_*``)
     - rel3, ``make check-clear`` in ``make check-own``
     - met
   * - Hand-off views
     - each view reads back
     - GDS, LEF, Liberty and SPEF at three corners and the SDC of three modes read back; the spi and latency runs pass on the final netlist (``views_*``)
     - rel3, ``make check-views``
     - met

The BIST check fires the edges of initial values in Verilator, since without it the SPI bit counter kept its random
start state and ``ID`` read 0000 on RTL and netlists alike. rel3's gatesim check also passes the testbench's bist
run, with every other run, on the final netlist from four start states.

The sign-off timing follows no arc from a register's clear pin to its output, so the hold of the ``spi_cs_n`` clear
against the SPI write capture at edge 32 is timed by the project's own check, with OpenSTA's clear arcs switched
on, on the hand-off netlist and SPEF of each corner in every mode.

Verification and size
=====================

.. list-table::
   :header-rows: 1
   :widths: 22 18 28 14 18

   * - Target
     - Limit
     - Measured
     - Run
     - Status
   * - Mutants
     - 85 % of all, 70 % of control logic
     - 29 of 30 (96.7 %), 20 of 20 (100 %), on release 1.1's RTL
     - rel3
     - met
   * - Line and branch coverage
     - at least 90 %
     - 99.34 % of lines, 98.98 % of branches, on release 1.1's RTL
     - rel3
     - met
   * - Cell count
     - planned 78,000
     - 81,309 cells, buffers and ties aside (release 1.1's RTL; release 1.0's had 78,985); the size check
       passes (at most 117,000 against 78,000 planned)
     - rel3
     - 4.2 % over the planned size, within the size check

The surviving mutant leaves the first stage of the SPI toggle synchronizer without reset and cannot be seen at the
ports.

The count is about 2.4 times the requirements' estimate of 32,000, for the reason given in the specification
(Floorplan, Size).

Other sign-off items
====================

These checks of the sign-off command are not targets of their own.

.. list-table::
   :header-rows: 1
   :widths: 22 18 28 14 18

   * - Target
     - Limit
     - Measured
     - Run
     - Status
   * - Pin slew, load and fanout
     - the pins' limits
     - 0 pins over in every mode and corner; worst slew at the fast corner 0.304 ns at ``A_ADDR[0]`` of stripe 1's cluster SRAM against 0.38 ns
     - rel3
     - met
   * - Port skew of the clk port registers
     - at most 0.5 ns
     - 0.293 ns (``core_tx_data[10]``, slow corner), every port-skew item of the clocks check passes
     - rel3
     - met
   * - Clock-pin slew
     - at most 150 ps at the typical corner
     - 99.14 ps at worst, 0 of 16,265 pins over
     - rel3
     - met
   * - Register next states, final netlist against RTL
     - all equal
     - 16,081 of 16,105 next states proved, the clocks and resets of 15,973 registers and 3,144 of 3,144 macro inputs proved, no difference in 64 random runs of 20,000 cycles (7,861 s)
     - rel3
     - met
   * - Equivalence with the synthesized netlist
     - all equal
     - next states, clocks and resets of 15,995 of 15,995 registers and 3,144 of 3,144 macro inputs proved equal, rel3's synthesized netlist against its final netlist (6 of 6 items)
     - rel3
     - met
   * - Gate-level simulation
     - every testbench run passes on the synthesized and final netlists
     - ten runs, four start states each, on both netlists (20 of 20 items)
     - rel3
     - met
   * - Record
     - figures within 2 % of runs/signoff.csv
     - 23 of 23 figures within 2 % of runs/signoff.csv (rel3_record's figures)
     - rel3
     - met

The rtl check leaves 24 of its 51,217 compare points, registers of the boundary merge's slots, to the random
runs and compares with ``scan_en`` low and without the scan outputs, and the equiv check compares the same way. The power figure takes activity from a run without cell delays, so glitch power is left out.
