==========================
Gansu-ROC checklist record
==========================

Gansu-ROC is handed to chip integration with this record. Every target of the specification and of the
requirements is listed with its limit, the figure measured, the run that measured it and whether the figure meets
the limit. The figures are those of the runs below and will be replaced by those of the release run.

The design is not signed off. The whole sign-off run of the routed database r12f ended with::

    SIGNOFF FAIL gansu_roc (not signed off): 18 passed; failed: frozen, macros, ir, lvs, slack, sdc, rebuilt,
    levels, goals, faults; open: rtl, routing, drc, clocks, electrical, record

Of the failed checks, only slack holds misses of the design. The sdc check refused a trial change to the shift
constraints, which was taken back, and the other failures were open-item rows for checks that pass or have nothing
to judge, which have since been removed (record route_04). Every miss stands in the open-item list
(signoff/pending) under the key given in the Status column below. A target that the sign-off command does not
measure is judged by one of the project's own checks, named by the key that it prints.

No database of the current RTL and flow has been routed. Runs r15 to r21 were judged at placement, after the clock
tree and at global route only (record route_07), and none of their figures stands in for a routed one here.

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
   * - r16
     - Synthesis of the current RTL
     - RTL d0e1a68
     - route_07
   * - r12f
     - Whole sign-off run on the repaired, routed database of run r12, with 72 net names changed in a copy as the
       flow names them since 8de4789
     - Synthesis to placement 002b0bd, clock tree to detailed routing cfc34ea and b97b70b, repair stage b97b70b,
       RTL 08e6423, sign-off configuration a3cbd87
     - route_04
   * - r12f_timing
     - The slack, clocks, electrical and sdc checks again on r12f with the committed constraints
     - Configuration a3cbd87, constraints as committed
     - route_04
   * - checks_r12f
     - The project's own checks on r12f (four-state run on RTL, scan shift, spare groups, decap share, BIST)
     - Scripts of a3cbd87
     - route_04
   * - layer check
     - ``make check-layers`` on r12f's routed database
     - c6e9313
     - none
   * - BIST check
     - The own BIST check on r12f's final netlist, with the edges of initial values fired
     - d0e1a68
     - none
   * - view read-back
     - ``make check-views`` on r12f's database, which also runs the spi and latency runs of the testbench on its
       netlist
     - eada305
     - none
   * - function_s5
     - The sign-off command's lock, design, bench, coverage and mutants checks on RTL, ten testbench runs
     - RTL d0e1a68, testbench 6976957
     - none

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
     - r12f_timing
     - met
   * - Setup, func, slow corner
     - slack at least 0
     - -2.975 ns at 2,500 of 34,139 endpoints, TNS -1,087 ns
     - r12f_timing
     - missed, ``gansu_roc:slack:setup/*/slow_1p08V_125C``
   * - Setup, bist, slow corner
     - slack at least 0
     - -2.975 ns at 2,500 of 34,141 endpoints, TNS -1,087 ns
     - r12f_timing
     - missed, ``gansu_roc:slack:setup/*/slow_1p08V_125C``
   * - Setup, shift, slow corner
     - slack at least 0
     - +30.725 ns (``scan_out[1]``)
     - r12f_timing
     - met
   * - Output setup of the clk test and status pins, func and bist, slow corner
     - 20 % of the clk period outside the chip
     - -2.609 ns at ``scan_out[1]``, 4 of 25 endpoints (``scan_out[0]``, ``scan_out[1]``, ``bist_done``,
       ``bist_fail``)
     - r12f_timing
     - missed, ``gansu_roc:slack:output_setup/*/slow_1p08V_125C``
   * - Hold, func and bist
     - slack at least 0 at the slow and fast corners
     - +0.132 ns slow, +0.044 ns fast
     - r12f_timing
     - met
   * - Hold, shift
     - slack at least 0 at the slow and fast corners
     - -0.817 ns slow and -0.390 ns fast (-0.548 ns typical) at 17 to 18 receive-input registers, worst at
       ``rx_data[3]``
     - r12f_timing
     - missed, ``gansu_roc:slack:hold/shift/*``

The run r12f gives the same figures except hold in shift, which it timed with the refused trial constraints
(+0.132 ns). Setup at the typical and fast corners is met in every mode, by +0.864 ns and +2.635 ns at the worst
endpoint.

The setup misses lie in the dispatcher and in the builders' record paths, where size-1 buffers and gates drive nets
that detailed routing took round the SRAMs (record route_04). The output misses are DR-19 of the design review,
and the shift hold misses come from a hold repair that used the receive inputs' functional minimum delay.
The flow has been changed for all three (record route_07). With the first of these changes, the global route of run
r15 ends at -0.857 ns of setup slack after repair, and no later run came close enough to zero to be routed.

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
     - function_s5, ``+test=workload``
     - met
   * - Throughput, workload run on the frozen RTL
     - at least 416
     - 416.57, the goals check passes
     - r12f
     - met
   * - Throughput, mix run
     - at least 416
     - 416.57 (14,767 hits in 35,449 cycles)
     - function_s5, ``+test=mix``
     - met
   * - Crossing share, mix run
     - a quarter of the clusters
     - 24.9 % (1,467 of 5,887 clusters)
     - function_s5, ``+test=mix``
     - met
   * - Split share, mix run
     - ``SPLIT`` at most 1 % of the registering records
     - 2 of 1,713 (0.12 %), and 0 of 1,467 crossing clusters left split for want of an entry (model)
     - function_s5, ``+test=mix``
     - met
   * - Latency, input pad register to histogram write
     - ``W`` + 32 cycles, seen at the pins as ``tx_first`` at most ``W`` + 40 cycles after the marker's capture
     - 518.2 cycles at ``W`` = 491 (bound 531), 43.8 cycles at ``W`` = 16 (bound 56)
     - function_s5, ``+test=latency``
     - met at the pins

The workload run draws a quarter of its clusters across a stripe edge and fails when ``SPLIT`` exceeds 1 % of the
registering records. It passed, but it prints neither share, so the shares above are those of the mix run.

The mix run also prints that 578 of 1,467 crossing clusters (39.4 %) leave as more than one cluster in the
reference model, because a far-side hit joins an older edge member. The split counter does not count them and no
check fails on them. This is DR-20 of the design review, which is open.

The histogram write is not seen at the pins and was not measured. The specification (Latency) derives the bound at
``tx_first`` from the ``W`` + 32 requirement, and its stage budget sums to ``W`` + 25. The view read-back measured
the same 518.2 and 43.8 cycles on r12f's final netlist, and the sign-off run r12f passes the latency run on that
netlist from four start states.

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
     - 3,528 x 2,940 um (10,372,320 um2), core box 2,787.84 x 2,196.18 um
     - r12f
     - met
   * - Static IR drop, VDD
     - 1.6 % at the workload's peak
     - 0.678 % (8.13 mV)
     - r12f
     - met
   * - Static IR drop, VSS
     - 1.6 % at the workload's peak
     - 0.638 % (7.66 mV)
     - r12f
     - met
   * - Static IR drop in the BIST run
     - 1.6 %
     - not measured
     - none
     - not measured (DR-9)
   * - Static IR drop in the zero sweep of the banks
     - 1.6 %
     - not measured
     - none
     - not measured (DR-5)

The drop of r12f was computed from 80.89 mW of the workload run in func at the typical corner, with the pads' own
current left out. Scaled by 1.25 it is 0.85 % on VDD and 0.80 % on VSS.

The power and drop of the BIST run and of the zero sweep have not been computed. The specification estimates both
below the functional peak, because BIST and the zero sweep use one SRAM at a time, so DR-9 and DR-5 of the design
review remain open cases for the grid.

The die-area goal entered the locked limits after r12f's configuration, so r12f reports the area but did not
judge it. The sign-off figure ``utilisation_pct`` of r12f, 57.8 %, counts the 114,046 placed cells of the routed
design with its tree and repair buffers, which is not the measure that the target names.

Physical verification
=====================

The GDS of r12f carries the seal ring and the kit's metal fill. Checks ran on it with no waiver.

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
     - r12f
     - met
   * - DRC
     - clean
     - 73 density markers. Metal2 covers 32.8 % of the die (M2.j, at least 35 %), and 18, 19, 17 and 18 windows of
       800 um on Metal2 to Metal5 lie under 25 % (MxFil.h, 12.9 % to 24.9 %)
     - r12f
     - missed, ``gansu_roc:drc:rule/*``
   * - LVS
     - clean
     - 331,980 instances, 114,175 nets and 61 ports compared, 0 opens, 0 shorts
     - r12f
     - met
   * - Signal routing on Metal1 to Metal5
     - no signal or clock wire above Metal5
     - 109,515 of 109,572 signal and clock nets wired, all on Metal1 to Metal5 (``layers_signal``)
     - layer check
     - met
   * - Routing rules
     - no violation, open or short
     - 0 violations, 0 opens, 0 shorts
     - r12f
     - met

The antenna check skips the inputs of ``bondpad_70x70`` and ``sg13g2_IOPadOut16mA``, whose LEF gives no gate area.
LVS and DRC treat the SRAMs and pad cells as black boxes, and DRC does not count 862 pad-exit markers inside them
where a bond pad meets its pad cell.

The flow's own metal fill (commit 4c6fdd6) passes the kit's density deck when run by hand on r12f's GDS (Metal2 at
52.0 %, no window under 25 %). The sign-off drc check has not run on it.

The routing check of r12f also counted 57 port nets on TopMetal2 at their bond pads against the top layer of
a3cbd87's limits. The locked limits since c6e9313 set no routing top layer, and the layer check finds those 57
pad-to-bond-pad nets joined by abutment.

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
     - 252 groups, 2.16 % of cell area, farthest free row site 111 um (``spares_groups``)
     - checks_r12f
     - met
   * - Decap share
     - at least half of the filler space
     - 93.5 % of 2,149,052 um2, 165,784 decap and 51,794 fill cells (``decap_share``)
     - checks_r12f
     - met
   * - BIST on every SRAM, final-netlist simulation
     - all 12 SRAMs pass
     - ``BIST_PASS`` 0xFFF, ``bist_fail`` 0, ``ID`` read right (``bist_final``)
     - BIST check
     - met
   * - Scan shift through every chain
     - every chain shifts
     - 4 chains of 7,497 (clk), 7,490 (clk), 681 (rx_clk) and 65 (spi_sck) flops (``scan_shift``)
     - checks_r12f
     - met
   * - Four-state run
     - no control output unknown after reset
     - 0 unknown samples on the RTL of 08e6423, Icarus (``fourstate_rtl``)
     - checks_r12f
     - met

The first BIST check on r12f (checks_r12f) got the right BIST result but read 0000 from ``ID``, because the SPI bit
counter kept its random start state in Verilator. The check of d0e1a68 fires the edges of initial values and
passes. The sign-off run r12f also passes the testbench's bist run on the final netlist from four start states.

The four-state run has not been repeated on the RTL of d0e1a68 among the runs listed here.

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
     - 29 of 30 (96.7 %), 20 of 20 (100 %)
     - function_s5
     - met
   * - Line and branch coverage
     - at least 90 %
     - 99.31 % of lines (1,730 of 1,742), 98.62 % of branches (570 of 578)
     - function_s5
     - met
   * - Cell count
     - planned 78,000
     - 77,606 (RTL of d0e1a68), 77,756 logic cells (frozen RTL)
     - r16, r12f
     - within the planned size

The surviving mutant leaves the first stage of the SPI toggle synchronizer without reset and cannot be seen at the
ports. On the frozen RTL, r12f caught 28 of 30 mutants and 20 of 20 in control logic.

The size check of r12f judged its 77,756 cells against the 64,000 then planned (at most 96,000) and passed. No
sign-off run has judged a count against the locked 78,000. The count is about 2.4 times the requirements' estimate
of 32,000, for the reason given in the specification (Floorplan, Size).

Other sign-off items
====================

These checks of the sign-off command are not targets of their own, but each holds a miss of r12f.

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
     - Slow corner, slew over at 93 pins (worst 5.359 ns, at most 2.507) and load over at 71 pins (worst 719.7 fF,
       at most 600). Typical corner, 11 and 36 pins. Fast corner, slew over at 7 SRAM BIST inputs (0.644 ns, at
       most 0.38) and load over at 9 pins (worst 321.7 fF, at most 300)
     - r12f_timing
     - missed, ``gansu_roc:electrical:*``
   * - Port skew of the clk port registers
     - at most 0.5 ns
     - 0.598 ns at ``bank_data[63]``, the last register of scan chain 1 (slow)
     - r12f_timing
     - missed, ``gansu_roc:clocks:*``
   * - Clock-pin slew
     - at most 150 ps
     - 239.5 ps at 14 register clock pins (typical)
     - r12f_timing
     - missed, ``gansu_roc:clocks:*``
   * - Register next states, final netlist against RTL
     - all equal
     - 16,029 of 16,053 proved, the other 24 without difference in 64 random runs of 20,000 cycles; on r12f 27
       differed through 28 RTL bits that synthesis found constant, which the RTL of d0e1a68 no longer holds
     - rtl_r18 (d0e1a68, r18's database after the tree)
     - met

Equivalence with the synthesized netlist and every gate-level simulation pass on r12f.
