===========================================================
The lookup split by stripe, and the edge-table branch merged
===========================================================

Lookup split by stripe (run x1)
===============================

Record route_09 traced the crowding where the detailed routes of runs r25 and r26 stopped to the dispatcher's
lookup stage: the open and frame bits of the four stripe trackers, ANDed with each stripe's row selects and ORed
128 terms deep into each of 32 result bits. Written as one flat OR, synthesis was free to balance the terms
across stripes, and the placer then drew the trees of all four stripes to one spot in the middle of the core.

Commit 858a2d9 writes the OR in two levels: each stripe's 32 result bits first, on wires that carry Yosys's
``keep`` attribute, then the OR of the four stripes. ABC keeps a kept wire as an output of the logic that it
maps, so each stripe's tree takes only that stripe's tracker bits and row selects, and the placer can put it
beside its tracker. The function is the same: the row selects of the other stripes are zero, as before.
The change lies on top of the edge-table branch (records route_08 and route_09), and run x1 is the branch with it,
at the branch's placement density of 0.48 with routability-driven global placement.

Synthesis gave 61,314 logic cells and 16,346 flops against g6's 60,665 and 16,346 (``reports/synth_cells.txt``).
The sign-off run x1_function on the RTL of 858a2d9 (``signoff run --only lock,design,bench,coverage,mutants``)
passed: bench 15 of 15, coverage 99.32% of lines and 98.62% of branches, mutants 29 of 30 and 20 of 20. The one
survivor is the SPI synchronizer's first stage, as on main.

Crowding at placement
---------------------

The count of record route_09, long nets (half-perimeter over 150 um) with a pin in each 100 x 160 um window on a
20 um step, on each run's placed database (``5_place.odb``):

.. list-table::
   :header-rows: 1

   * - Run
     - Busiest window
     - At (um)
     - What its long nets are
   * - g6 (branch, flat lookup)
     - 561
     - (2,580, 1,160)
     - ``frame_bits``, tracker and row-select nets and repair buffers of the lookup
   * - x1 (branch, lookup by stripe)
     - 458
     - (1,200, 1,500)
     - 249 nets of the edge table's entries and 139 repair buffers

In x1 the lookup no longer leads; its busiest window lies in the edge table, 18% below g6's. For main before
the change, record route_09 gave 710 on r26's global route.

Global route
------------

The stage's own figures (``7_1_global_route.log``), slow corner, func:

.. list-table::
   :header-rows: 1

   * - Step
     - g6 (flat lookup)
     - x1 (lookup by stripe)
   * - Placement, after repair
     - -0.429
     - +0.180
   * - Tree, after repair
     - -1.126
     - -1.173 (total -7.3)
   * - Global route
     - -1.504 (total -15.5)
     - -0.791 (total -2.4)
   * - After antenna repair
     -
     - -0.803 (total -2.5)
   * - Overflow
     - 0
     - 0

Hold after the stage's repair: +0.161 ns at the slow corner, -0.003 ns at the fast corner.

Routed again in a session of its own (``reports/ana2_7_1_global_route_*``), x1 reads -0.668 ns (total -10.7 ns)
with 45 endpoints below zero:

- 40 bits of ``stage3_record`` in the builders of stripes 1 and 2 (worst -0.420 ns). Each path runs from
  ``stage2_addr[7]`` through one ``sg13g2_nand2_1`` that drives 0.179 pF round the SRAM (slew 1.67 ns, 1.27 ns)
  and the ``a22oi_1`` after it (1.31 ns). A larger gate mends it without new nets.
- ``tx_data[0]`` to ``tx_data[4]`` against ``tx_clk`` (worst -0.668 ns). The output register drives 0.167 pF to a
  buffer (1.03 ns), and the last of the four delay cells that the tree stage puts between each output register
  and its pad, placed at the register's end of the wire, drives the remaining 0.242 pF to the pad (1.62 ns).

Run x3, the same netlist and floorplan at a placement density of 0.50, had no overflow either, and setup at
-0.940 ns (total -4.6 ns) after its antenna repair, so 0.48 stays.

Fences for the builders (run x2)
================================

In g6 about half of stripe 2's builder sat north of its SRAM, away from the channel that faces the SRAM's pins,
and the same holds for the other three builders (cells per 50 um row counted on g6's placed database). Run x2
put the builder cells of each pair of cluster SRAMs into a region over its channel and 200 um east of the macros.
A region with instances but no group (``INCLUSIVE``) was ignored by global placement (only the top-level region
was built). With a group and the region ``EXCLUSIVE``, global placement set each region's target density to -0.05
(GPL-0302, "Target density 0.4800 is too low for the available free area") and diverged at its first Nesterov
iterations (GPL-0305). The fences were not pursued; the change stays off main.

Repair on routed wires of the flat lookup (run r26e)
====================================================

Run r26e took r26's first-pass database (record route_09) as the detailed route and ran the repair stage of main
(``flow/gansu_roc/route_repair.tcl``) on its extracted parasitics::

    repair_design: 79 slew, 41 fanout and 96 capacitance violations; 30 cells resized, 73 buffers in 202 nets
    repair_timing -setup: worst -2.194 ns (end total -1164.3 ns) to -2.096 ns (-670.0 ns), 542 endpoints left
                          317 cells sized up, 315 pin swaps, no buffers: RSZ-0075 (makeBufferedNet failed)
                          on every buffering move, with EST-0027 (no estimated parasitics, wire-load models)
    repair_timing -hold:  125 buffers, worst hold +0.050 ns on the wire-load estimate

On routed wires the repair sizes and swaps but does not buffer, so it took 0.1 ns off the worst path, set by the
edge table's clock-gate enables that the branch takes off the gates. The run was stopped in the stage's
incremental detailed route, 50 minutes in, to give its cores to the detailed route of x1; no database of it
was kept.

Not run
=======

No sign-off run read a database of this record. No equivalence check of the edge-table branch against the
RTL before it was run: its change is a change of structure, checked by the bench and the mutants above.

Detailed route of x1
====================

The detailed route of x1 started from its global route at ten threads (``ROUTE_THREADS=10``). After its first
iteration it had 49,210 violations, against 64,133 for r26 and 63,716 for r25 at eight threads. It was still
running when this was written.
