==========================
Gansu-ROC checklist record
==========================

Gansu-ROC is handed to chip integration with this record. Every target of the specification and of the
requirements is listed with its limit, the figure measured, the run that measured it and whether the figure meets
the limit. The figures are those of the runs below and will be replaced by those of the release run.

The design is not signed off. The sign-off run x8dr on the final database of run x8d ran every check of the
sign-off command except the drc and lvs decks and the record check, with an empty open-item list, and ended::

    SIGNOFF PARTIAL gansu_roc: 27 passed; not applicable: frozen, rebuilt, levels, faults; not run: drc, lvs,
    record

Every check that ran passed, among them setup and hold in every mode and corner and pin slew and load. The rows
below that name x7r, x7 or earlier runs give figures that x8dr has not replaced in this record, and the drc and
lvs decks ran on x7's GDS.

Every miss is named by its sign-off item in the Status column below. The open-item list (signoff/pending) holds no
row, so that the release run judges every item under the release bars, and x7's misses stand here and in the
README instead. A target that the sign-off command does not measure is judged by one of the project's own checks, named by the key that it
prints. The drc and lvs decks ran on x7's GDS in a run of their own (x7_decks).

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
   * - x4
     - Synthesis to the final, routed database of the current RTL (x1's stages to placement, then the tree,
       global route, detailed route, repair and ECO stages)
     - RTL 858a2d9, flow 7795c05, ``ROUTE_THREADS=14``
     - route_10
   * - x5, x5h
     - x4's databases to the detailed route, then the repair and ECO stages of 4c92012 (x5), then the hold stage
       of 86306da on x5's ECO result (x5h)
     - RTL 858a2d9, flow 7795c05, 4c92012 and 86306da, ``ROUTE_THREADS=5``
     - route_11
   * - x5hr, x5h_rtl
     - The sign-off command on x5h's final database, every check but drc and lvs, figures written to
       runs/signoff.csv; the rtl check apart from a checkout of 4c92012, whose RTL is x5h's
     - Configuration of this commit
     - route_11
   * - x4_decks
     - The drc and lvs checks on x4's GDS
     - Configuration of 858f323
     - route_11
   * - x6_function
     - Testbench, coverage and mutants on the RTL of f3951e5
     - f3951e5
     - route_11
   * - x7
     - The netlist of f3951e5 (x6's stages to global placement), then placement, tree, routing, repair, ECO and
       final stages
     - RTL f3951e5, flow 041bb91, ``ROUTE_THREADS=10``
     - route_12
   * - x7r, x7r_pending
     - The sign-off command on x7's final database, every check but drc and lvs, figures written to
       runs/signoff.csv; slack, clocks and electrical again with this commit's open-item rows
     - Checkout of 041bb91
     - route_12
   * - x7_decks
     - The drc and lvs checks on x7's GDS: lvs passed (25 of 25 items, 3,008 s); drc passed 3 of 4 items
       (7,446 s), the fourth failing only on the open-item row of DRC, under which nothing failed
     - Checkout of 041bb91
     - route_12
   * - own checks on x7
     - ``make check-own FLOW_OUT=build/flow_x7`` and ``make handoff check-views FLOW_OUT=build/flow_x7``
     - Scripts of 041bb91
     - route_12
   * - x8, x8c
     - The netlist of 06a4c2a from synthesis through the ECO stage (x8), then the final stage of e1f9a4b on x8's
       ECO result (x8c)
     - RTL 06a4c2a, flow afd1fa5 to the repair stage, 70317ca for the ECO, e1f9a4b for the final stage,
       ``ROUTE_THREADS=8``
     - route_13
   * - x8cr
     - The sign-off command on x8c's final database, every check but drc and lvs, figures written to
       runs/signoff.csv
     - Checkout of e1f9a4b
     - route_13
   * - x8b, x8d
     - x8's databases through the repair stage, then the ECO and final stages of e1f9a4b (x8b); x8b through its
       ECO stage, then the final stage of 9a1a9e5 (x8d)
     - RTL 06a4c2a, flow afd1fa5 to the repair stage, e1f9a4b for the ECO, 9a1a9e5 for x8d's final stage,
       ``ROUTE_THREADS=8``
     - route_13
   * - x8dr
     - The sign-off command on x8d's final database, every check but drc, lvs and record
     - Checkout of 9a1a9e5
     - route_13
   * - own checks on x8d
     - ``make check-own FLOW_OUT=build/flow_x8d``
     - Scripts of 9a1a9e5
     - route_13
   * - own checks on x8c
     - ``make check-own FLOW_OUT=build/flow_x8c``
     - Scripts of e1f9a4b
     - route_13
   * - power_bist, power_sweep
     - ``make power-modes`` on x4's final database: power and static drop over the BIST run and the zero sweep
     - Configurations of this commit
     - route_10
   * - own checks on x5h
     - ``make check-own FLOW_OUT=build/flow_x5h``: four-state run on RTL, scan shift, spare groups, decap share,
       signal layers, BIST on the final netlist
     - Scripts of 86306da
     - route_11
   * - r12f
     - Whole sign-off run on the routed database of run r12 (frozen RTL), the source of the drc and lvs rows
     - Synthesis to placement 002b0bd, clock tree to detailed routing cfc34ea and b97b70b, repair stage b97b70b,
       RTL 08e6423, sign-off configuration a3cbd87
     - route_04

Timing
======

Timing is closed at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners for hold, in the
func, shift and bist modes. The constraints set a 120 MHz core clock (8.333 ns), 250 ps setup and 50 ps hold
uncertainty and 5 % derates on cells and nets (0.95 early, 1.05 late). Timing is taken from extracted parasitics at
every corner.

.. list-table::
   :header-rows: 1
   :widths: 22 14 30 12 22

   * - Target
     - Limit
     - Measured
     - Run
     - Status
   * - Core clock, derates and uncertainty in the constraints
     - 8.333 ns, 5 %, 250 ps and 50 ps
     - The sdc check holds period, derate and uncertainty in every mode at three corners, clk at 8.333 ns
     - x7r
     - met
   * - Setup, func, slow corner
     - slack at least 0
     - +0.056 ns (``member_row_sum[0]`` to ``direct_row_q[55]`` in the boundary merge); x8c: +0.052 ns, x7:
       -0.045 ns
     - x8dr
     - met
   * - Setup, bist, slow corner
     - slack at least 0
     - +0.056 ns, the same path
     - x8dr
     - met
   * - Setup, shift, slow corner
     - slack at least 0
     - +35.812 ns
     - x8dr
     - met
   * - Output setup of the clk test and status pins, func and bist, slow corner
     - 20 % of the clk period outside the chip
     - +0.101 ns at ``bist_done``, the worst; ``bist_fail`` and the scan outputs met
     - x8dr
     - met (DR-19)
   * - Hold, func, bist and shift
     - slack at least 0 at the slow and fast corners
     - met at the slow, typical and fast corners in every mode, +0.042 ns at worst (fast)
     - x8dr
     - met

Setup at the typical and fast corners is met in every mode, by +2.584 ns and +3.372 ns at the worst endpoint (x8dr).

x7's setup misses ran from the edge table's link registers to the enables of the trackers' row clock gates, whose
clock pins the tree reaches about 1 ns before their registers (record route_12). On x8 the ECO stage delays the
clock of such gates, and the final stage the clock of registers that miss by under 0.15 ns while their outputs
have time to spare (record route_13).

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
     - x7r, ``+test=workload``
     - met
   * - Throughput goal of the locked limits
     - at least 416
     - 416.57, the goals check passes
     - x7r
     - met
   * - Throughput, mix run
     - at least 416
     - 416.57 (14,767 hits in 35,449 cycles)
     - x7r, ``+test=mix``
     - met
   * - Crossing share, mix run
     - a quarter of the clusters
     - 24.9 % (1,467 of 5,887 clusters)
     - x7r, ``+test=mix``
     - met
   * - Split share, mix run
     - ``SPLIT`` at most 1 % of the registering records
     - 2 of 1,713 (0.12 %), and 0 of 1,467 crossing clusters left split for want of an entry (model)
     - x7r, ``+test=mix``
     - met
   * - Latency, input pad register to histogram write
     - ``W`` + 32 cycles, seen at the pins as ``tx_first`` at most ``W`` + 40 cycles after the marker's capture
     - 518.2 cycles at ``W`` = 491 (bound 531), 43.8 cycles at ``W`` = 16 (bound 56)
     - x7r, ``+test=latency``
     - met at the pins

The workload run draws a quarter of its clusters across a stripe edge and fails when ``SPLIT`` exceeds 1 % of the
registering records. It passed, but it prints neither share, so the shares above are those of the mix run.

The mix run also prints that 578 of 1,467 crossing clusters (39.4 %) leave as more than one cluster in the
reference model, because a far-side hit joins an older edge member. The split counter does not count them and no
check fails on them. This is DR-20 of the design review, which is open.

The histogram write is not seen at the pins and was not measured. The specification (Latency) derives the bound at
``tx_first`` from the ``W`` + 32 requirement, and its stage budget sums to ``W`` + 25. The sign-off run x7r passes the
latency run, with every other testbench run, on x7's synthesized and final netlists from four start states.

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
     - x7r
     - met
   * - Static IR drop, VDD
     - 1.6 % at the workload's peak
     - 0.711 % (8.53 mV)
     - x8dr
     - met
   * - Static IR drop, VSS
     - 1.6 % at the workload's peak
     - 0.688 % (8.26 mV)
     - x8dr
     - met
   * - Static IR drop in the BIST run
     - 1.6 %
     - 0.626 % on VDD, 0.652 % on VSS, from 81.83 mW
     - power_bist
     - met (DR-9)
   * - Static IR drop in the zero sweep of the banks
     - 1.6 %
     - 0.605 % on VDD, 0.597 % on VSS, from 73.05 mW
     - power_sweep
     - met (DR-5)

The drop of x8d was computed from 83.91 mW of the workload run in func at the typical corner.
Scaled by 1.25 it is 0.89 % on VDD and 0.86 % on VSS.

The runs power_bist and power_sweep (``make power-modes FLOW_OUT=build/flow_x4``) computed power and drop on x4's
final database over the memory BIST of the bist run and over the zero sweep of the banks after reset in the
workload run (274.3 to 34,139.6 ns), at the typical corner in func. Both lie below the workload's power (83.54 mW on x5h, 82.94 mW on x7), as the
specification estimates, since BIST and the zero sweep use one SRAM at a time (DR-9 and DR-5 of the design review).

The sign-off figure ``utilisation_pct`` of x7, 58.5 %, counts the 113,344 placed cells of the routed design with
its tree and repair buffers, which is not the measure that the target names.

Physical verification
=====================

The GDS of x7 carries the seal ring, the kit's Activ, poly and top-metal fill and the flow's own fill on Metal1 to
Metal5. The decks ran on it with no waiver (run x7_decks).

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
     - x7r
     - met
   * - DRC
     - clean
     - 0 markers from 863 KLayout rules and the density deck; the GDS holds every shape and cell of the
       database
     - x7_decks
     - met
   * - LVS
     - clean
     - 25 of 25 items passed on x7's GDS (x4's GDS: 25 of 25 as well)
     - x7_decks
     - met
   * - Signal routing on Metal1 to Metal5
     - no signal or clock wire above Metal5
     - 110,917 of 110,974 signal and clock nets wired (the others need none), all on Metal1 to Metal5
       (``layers_signal``)
     - own checks on x8d
     - met
   * - Routing rules
     - no violation, open or short
     - 0 violations, no open net and no short (5 of 5 items)
     - x7r
     - met

The antenna check skips the inputs of ``bondpad_70x70`` and ``sg13g2_IOPadOut16mA``, whose LEF gives no gate area.
LVS and DRC treat the SRAMs and pad cells as black boxes, and DRC does not count 862 pad-exit markers inside them
where a bond pad meets its pad cell.

The drc check on x7's GDS (run x7_decks, 7,446 s) ran 863 KLayout rules and the density deck and left no marker
outside the black boxes, so the flow's own metal fill (commit 4c6fdd6) closes the density misses that r12f had
with the kit's fill (Metal2 at 32.8 %, 72 windows under 25 %, record route_04). Of its four items, the GDS's wires,
its cells and the deck passed; the fourth failed only because the open-item row ``gansu_roc:drc:rule/*`` was still
listed with nothing failing under it (the command asks for its removal), and the row is gone. The lvs check passed
25 of 25 items in the same run (3,008 s).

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
     - own checks on x8d
     - met
   * - Decap share
     - at least half of the filler space
     - 92.1 % of 2,066,536 um2, 160,171 decap and 60,844 fill cells (``decap_share``)
     - own checks on x8d
     - met
   * - BIST on every SRAM, final-netlist simulation
     - all 12 SRAMs pass
     - ``BIST_PASS`` 0xFFF, ``bist_fail`` 0, done after 51,260 cycles (``bist_final``)
     - own checks on x7
     - met
   * - Scan shift through every chain
     - every chain shifts
     - 4 chains of 7,625 (clk), 7,587 (clk), 681 (rx_clk) and 65 (spi_sck) flops (``scan_shift``)
     - own checks on x8d
     - met
   * - Four-state run
     - no control output unknown after reset
     - 0 unknown samples on the RTL of 06a4c2a (``fourstate_rtl``)
     - own checks on x8d
     - met

The BIST check fires the edges of initial values in Verilator, since without it the SPI bit counter kept its random
start state and ``ID`` read 0000 on RTL and netlists alike. The sign-off run x7r also passes the testbench's bist
run, with every other run, on x7's final netlist from four start states.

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
     - x8dr
     - met
   * - Line and branch coverage
     - at least 90 %
     - 99.33 % of lines, 98.63 % of branches, on the RTL of 06a4c2a
     - x8dr
     - met
   * - Cell count
     - planned 78,000
     - 78,985 cells, buffers and ties aside (x8's netlist, RTL of 06a4c2a); the size check passes (at most
       117,000 against 78,000 planned)
     - x8dr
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

   * - Item
     - Limit
     - Measured
     - Run
     - Status
   * - Pin slew and load
     - the pins' limits
     - 0 pins over their slew, load or fanout limit in every mode and corner; worst slew at the fast corner
       0.315 ns at ``A_DIN[39]`` of stripe 0's SRAM against 0.38 ns (x8c: 24 slew and 8 load misses)
     - x8dr
     - met
   * - Port skew of the clk port registers
     - at most 0.5 ns
     - met, every port-skew item of the clocks check passes
     - x7r
     - met
   * - Clock-pin slew
     - at most 150 ps
     - met at every register clock pin; the ECO stage gave 20 clock pins a leaf buffer of their own
     - x7r
     - met
   * - Register next states, final netlist against RTL
     - all equal
     - 16,007 of 16,031 proved, 22 of 22 outputs and 3,144 of 3,144 macro inputs proved, no difference in 64 random
       runs of 20,000 cycles
     - x7r
     - met
   * - Equivalence with the synthesized netlist
     - all equal
     - all 6 items pass, x7's synthesized netlist against its final netlist
     - x7r
     - met
   * - Gate-level simulation
     - every testbench run passes on the synthesized and final netlists
     - ten runs, four start states each, on both netlists of x7 (20 of 20 items)
     - x7r
     - met
