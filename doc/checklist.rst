==========================
Gansu-ROC checklist record
==========================

Gansu-ROC is handed to chip integration with this record. Every target of the specification and of the
requirements is listed with its limit, the figure measured, the run that measured it and whether the figure meets
the limit.

Release 1.0 is the design of commit 0347b3e. Its release run rel1 (``make release`` on a clean clone with an
empty build folder, record release_01) built the chip from synthesis to the GDS with seal ring and fill, and its
sign-off run under the release bars, with an empty open-item list, ended::

    SIGNOFF PASS gansu_roc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks, the view read-back and the power modes ran on the same database in the same run. Every
figure below is rel1's unless the Run column names another run. A target that the sign-off command does not
measure is judged by one of the project's own checks, named by the key that it prints.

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
     - Synthesis and placement of the frozen RTL on the frozen outline
     - RTL 08e6423, flow settings 39376cb
     - place_07
   * - rel1
     - ``make release``: synthesis to the final, routed and filled database and its GDS, the sign-off command
       under the release bars with every check, ``make check-own``, ``make handoff check-views``, ``make
       power-modes`` and ``make pinout``
     - Clean clone, started at 1f2dbf2, moved to 4e5d511 in its routing stage and
       to 0347b3e before its final stage; RTL 06a4c2a, ``ROUTE_THREADS=8``
     - release_01
   * - rel1_record
     - ``signoff run --record --only bench,size,placement,routing,power,slack,exceptions,constrained`` on
       rel1's final database, which wrote runs/signoff.csv
     - Checkout of the commit that records it
     - release_01
   * - x7_decks
     - The drc and lvs checks on x7's GDS outside the release bars, 863 KLayout rules
     - Checkout of 041bb91
     - route_12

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
     - rel1
     - met
   * - Setup, func, slow corner
     - slack at least 0
     - +0.050 ns (``member_row_sum[0]`` to ``direct_row_q[573]`` in the boundary merge)
     - rel1
     - met
   * - Setup, bist, slow corner
     - slack at least 0
     - +0.050 ns, the same path
     - rel1
     - met
   * - Setup, shift, slow corner
     - slack at least 0
     - +35.805 ns
     - rel1
     - met
   * - Output setup of the clk test and status pins, func and bist, slow corner
     - 20 % of the clk period outside the chip
     - +0.216 ns at ``bist_done``, the worst; ``bist_fail`` and the scan outputs met
     - rel1
     - met (DR-19)
   * - Hold, func, bist and shift
     - slack at least 0 at the slow and fast corners
     - +0.068 ns at the slow corner and +0.036 ns at the fast corner (an ``A_DIN`` pin of stripe 1's cluster SRAM), met at the typical corner too
     - rel1
     - met

Setup at the typical and fast corners is met in every mode, by +2.728 ns and +3.372 ns at the worst endpoint.

The setup misses of the earlier databases ran from the edge table's link registers to the enables of the
trackers' row clock gates, whose clock pins the tree reaches about 1 ns before their registers (record route_12),
and through weak drivers on routed wires. The ECO stage delays the clock of such gates and strengthens slow
drivers, and the final stage delays the clock of registers that miss by under 0.15 ns while their outputs have
time to spare, and strengthens the drivers of larger misses in any bin (records route_13 and release_01).

Throughput and latency
======================

The throughput runs send the design workload at the design window ``W_d`` = 491 cycles and the full link rate. The
full link rate is one hit per 2.4 core cycles, 416.7 hits per 1,000 cycles, and the locked limits set the goal at
416.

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
     - 416.57 (14,770 hits in 35,456 cycles)
     - rel1, ``+test=workload``
     - met
   * - Throughput goal of the locked limits
     - at least 416
     - 416.57, the goals check passes
     - rel1
     - met
   * - Throughput, mix run
     - at least 416
     - 416.57 (14,767 hits in 35,449 cycles)
     - rel1, ``+test=mix``
     - met
   * - Crossing share, mix run
     - a quarter of the clusters
     - 24.9 % (1,467 of 5,887 clusters)
     - rel1, ``+test=mix``
     - met
   * - Split share, mix run
     - ``SPLIT`` at most 1 % of the registering records
     - 2 of 1,713 (0.12 %), and 0 of 1,467 crossing clusters left split for want of an entry (model)
     - rel1, ``+test=mix``
     - met
   * - Latency, input pad register to histogram write
     - ``W`` + 32 cycles, seen at the pins as ``tx_first`` at most ``W`` + 40 cycles after the marker's capture
     - 518.2 cycles at ``W`` = 491 (bound 531), 43.8 cycles at ``W`` = 16 (bound 56)
     - rel1, ``+test=latency``
     - met at the pins

The workload run draws a quarter of its clusters across a stripe edge and fails when ``SPLIT`` exceeds 1 % of the
registering records. It passed, but it prints neither share, so the shares above are those of the mix run.

The mix run also prints that 578 of 1,467 crossing clusters (39.4 %) leave as more than one cluster in the
reference model, because a far-side hit joins an older edge member. The split counter does not count them and no
check fails on them. This is DR-20 of the design review, which release 1.1 fixes. Release 1.1 is not yet signed
off (record release_02).

In release 1.0 the histogram write is not seen at the pins and was not measured. The specification (Latency)
derives the bound at ``tx_first`` from the ``W`` + 32 requirement, and its stage budget sums to ``W`` + 25. rel1's
gatesim check passes the latency run, with every other testbench run, on the synthesized and final netlists from
four start states. Release 1.1's latency run measures every isolated hit from the ``rx_clk`` edge that captures
its second beat to its write in the bank SRAM's model, and fails above ``W`` + 32. On the RTL of the patched copy
(run bench_r4) the slowest of five hits took 510.1 cycles at ``W`` = 488 (``W`` + 22.1) and 38.1 cycles at ``W`` =
16 (``W`` + 22.1), with ``tx_first`` 515.3 and 42.5 cycles after the marker's capture.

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
     - 52.9 % (1.752 mm2 of cells and 1.484 mm2 of SRAM in 6.123 mm2)
     - r10
     - met
   * - Die outline
     - ratio 1.2, die area at most 10,372,320 um2
     - 3,528 x 2,940 um (10,372,320 um2), core box 2,787.84 x 2,196.18 um; the goals check passes
     - rel1
     - met
   * - Static IR drop, VDD
     - 1.6 % at the workload's peak
     - 0.711 % (8.53 mV)
     - rel1
     - met
   * - Static IR drop, VSS
     - 1.6 % at the workload's peak
     - 0.688 % (8.26 mV)
     - rel1
     - met
   * - Static IR drop in the BIST run
     - 1.6 %
     - 0.692 % on VDD, 0.654 % on VSS, from 82.72 mW
     - rel1, power_bist
     - met (DR-9)
   * - Static IR drop in the zero sweep of the banks
     - 1.6 %
     - 0.630 % on VDD, 0.593 % on VSS, from 73.44 mW
     - rel1, power_sweep
     - met (DR-5)

The drop was computed from 83.94 mW of the workload run in func at the typical corner. Scaled by 1.25 it is
0.89 % on VDD and 0.86 % on VSS.

``make power-modes`` computed power and drop on rel1's final database over the memory BIST of the bist run and
over the zero sweep of the banks after reset in the workload run (274.3 to 34,139.6 ns), at the typical corner in
func. Both lie below the workload's power, as the specification estimates, since BIST and the zero sweep use one
SRAM at a time (DR-9 and DR-5 of the design review).

The sign-off figure ``utilisation_pct`` of rel1, 59.1 %, counts the 115,896 placed cells of the routed design with
its tree and repair buffers, which is not the measure that the target names.

Physical verification
=====================

The GDS of rel1 carries the seal ring, the kit's Activ, poly and top-metal fill and the flow's own fill on Metal1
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
     - rel1
     - met
   * - DRC
     - clean
     - 0 markers from 591 KLayout rules and the density deck (3,626 s); the GDS holds every shape and cell
       of the database
     - rel1
     - met
   * - LVS
     - clean
     - 25 of 25 items; 337,240 instances, 115,941 nets and 61 ports compared (3,430 s)
     - rel1
     - met
   * - Signal routing on Metal1 to Metal5
     - no signal or clock wire above Metal5
     - 110,936 of 110,993 signal and clock nets wired (the others need none), all on Metal1 to Metal5
       (``layers_signal``)
     - rel1, ``make check-own``
     - met
   * - Routing rules
     - no violation, open or short
     - 0 violations, no open net and no short (5 of 5 items)
     - rel1
     - met

The antenna check skips the inputs of ``bondpad_70x70`` and ``sg13g2_IOPadOut16mA``, whose LEF gives no gate area.
LVS and DRC treat the SRAMs and pad cells as black boxes, and DRC does not count 862 pad-exit markers inside them
where a bond pad meets its pad cell. Under the release bars the drc check leaves out the kit's extra rules for a
design of over 10,000 cells and ran 591 rules. Outside those bars it ran 863 rules on x7's GDS (run x7_decks) and
left no marker either, so the flow's own metal fill (commit 4c6fdd6) closes the density misses that the kit's fill
alone had left (record route_04).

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
     - 252 groups, 2.08 % of cell area, farthest free row site 111 um (``spares_groups``)
     - rel1, ``make check-own``
     - met
   * - Decap share
     - at least half of the filler space
     - 92.1 % of 2,066,112 um2, 160,130 decap and 60,857 fill cells (``decap_share``)
     - rel1, ``make check-own``
     - met
   * - BIST on every SRAM, final-netlist simulation
     - all 12 SRAMs pass
     - ``BIST_PASS`` 0xFFF, ``bist_fail`` 0, done after 51,260 cycles (``bist_final``)
     - rel1, ``make check-own``
     - met
   * - Scan shift through every chain
     - every chain shifts
     - 4 chains of 7,625 (clk), 7,587 (clk), 681 (rx_clk) and 65 (spi_sck) flops (``scan_shift``)
     - rel1, ``make check-own``
     - met
   * - Four-state run
     - no control output unknown after reset
     - 0 unknown samples on the RTL of 06a4c2a (``fourstate_rtl``)
     - rel1, ``make check-own``
     - met
   * - Hold of the ``spi_cs_n`` clear at the write capture
     - hold slack at least 0 in every mode and corner, through the clear pins of the SPI registers
     - not timed on release 1.0. Release 1.1 after the tree, with estimated wires: +0.032 ns at the fast corner,
       no path in shift mode (``clear_*``); on the ECO stage's routed and extracted wires +0.156 ns (the hold
       stage's own measurement, which then added no delay cell)
     - rel3 after the tree, ``scripts/check_clear_arcs.py --odb``; rel3's hold stage
     - open until ``make check-clear`` on rel3's hand-off views
   * - Hand-off views
     - each view reads back
     - GDS, LEF, Liberty and SPEF at three corners and the SDC of three modes read back; the spi and latency
       runs pass on the final netlist (``views_*``)
     - rel1, ``make check-views``
     - met

The BIST check fires the edges of initial values in Verilator, since without it the SPI bit counter kept its random
start state and ``ID`` read 0000 on RTL and netlists alike. rel1's gatesim check also passes the testbench's bist
run, with every other run, on the final netlist from four start states.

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
     - 29 of 30 (96.7 %), 20 of 20 (100 %), on the RTL of 06a4c2a
     - rel1
     - met
   * - Line and branch coverage
     - at least 90 %
     - 99.33 % of lines, 98.63 % of branches, on the RTL of 06a4c2a
     - rel1
     - met
   * - Cell count
     - planned 78,000
     - 78,985 cells, buffers and ties aside (RTL of 06a4c2a); the size check passes (at most 117,000
       against 78,000 planned)
     - rel1
     - 1.3 % over the planned size, within the size check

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
     - 0 pins over in every mode and corner; worst slew at the fast corner 0.315 ns at ``A_DIN[39]`` of
       stripe 0's SRAM against 0.38 ns
     - rel1
     - met
   * - Port skew of the clk port registers
     - at most 0.5 ns
     - 0.183 ns (``core_tx_data[9]``), every port-skew item of the clocks check passes
     - rel1
     - met
   * - Clock-pin slew
     - at most 150 ps at the typical corner
     - 147.76 ps at worst, 0 of 16,210 pins over
     - rel1
     - met
   * - Register next states, final netlist against RTL
     - all equal
     - 16,044 of 16,068 proved, 22 of 22 outputs and 3,144 of 3,144 macro inputs proved, no difference in 64
       random runs of 20,000 cycles
     - rel1
     - met
   * - Equivalence with the synthesized netlist
     - all equal
     - all 6 items pass, rel1's synthesized netlist against its final netlist
     - rel1
     - met
   * - Gate-level simulation
     - every testbench run passes on the synthesized and final netlists
     - ten runs, four start states each, on both netlists (20 of 20 items)
     - rel1
     - met
   * - Record
     - figures within 2 % of runs/signoff.csv
     - 23 of 23 items against the figures of x8cr then committed; runs/signoff.csv now holds rel1's figures
       (rel1_record)
     - rel1
     - met

The rtl check leaves 24 registers of the boundary merge's slots to the random runs and compares with ``scan_en``
low and without the scan outputs, and the equiv check compares the same way. The power figure takes activity from
a run without cell delays, so glitch power is left out.
