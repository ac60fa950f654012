=====================================================================================
Byte-lane drivers, a short at an SRAM's pin edge, and the boundary merge's reads (x7, x8)
=====================================================================================

This record follows record route_11. Run x7 is run x6's netlist (RTL f3951e5) and global placement, then the
placement, tree, routing, repair, ECO and final stages of commit 041bb91. Run x8 is the next netlist, from synthesis,
on the flow of commit afd1fa5; it had not finished when this record was written. Figures are at the slow corner in func unless
stated.

Byte-lane drivers (run x7)
==========================

Run x6's detailed route left 192 Metal4 shorts and spacing violations at the pin edge of histogram banks 4 and 5,
on ``A_DIN`` nets that each reach eight pins a byte lane apart (record route_11). Commit 5a7bbf4 gives such nets a
driver for each group of pins: after placement repair, ``split_macro_input_nets`` (``flow/lib/ties.tcl``, called
in ``flow/gansu_roc/place.tcl`` with a span of 60 um and ``sg13g2_buf_4``) groups the macro input pins of every
signal net by position and puts a buffer beside each group that lies more than 60 um from the others. On x6's
global placement it split 254 nets with 785 buffers.

x7 took x6's stages up to ``5_1_global_place.odb`` through hard links and ran from placement on. The first pass of
the detailed route (10 threads) ran 2,448 s:

.. list-table:: First pass of the detailed route, violations after each iteration
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - end of pass
   * - x6
     - 49,708
     - 12,717
     - 10,627
     - 515
     - 206
     - 73
   * - x7
     - 49,398
     - 13,733
     - 11,413
     - 470
     - 37
     - 2

No violation was left at a histogram bank. The two left were one Metal4 short, described below.

Antenna rounds
==============

Each antenna round puts diodes on the nets over the ratio and routes the whole design again, about 15 minutes at
10 threads. In x7 the rounds left 3, 2, 1 and 1 of 66 antenna nets (an earlier start of the same stage, cut off in
its fourth round, had left 3, 1 and 1), so the last round gained nothing. Commit 6af4ac4 stops the rounds once a
round leaves as many antenna nets as the one before. The same commit lets the routing stage start its antenna
rounds from the kept first pass (``ROUTE_FROM_FIRST=1``) when the filled database's content hash matches the one
recorded with the pass. x7's first pass had been kept when that earlier start was cut off, and the stage was run
again from it. A rebuild without the variable routes the first pass again, at the same thread count.

The rounds still cost most of each routed stage. The repair stage's three rounds met 13, 3 and 2 antenna nets
and left 2, and the ECO stage's three met 50, 4 and 2 and left none.

A short at an SRAM's pin edge
=============================

Every pass of x7's router, in the routing, repair and ECO stages, kept one Metal4 short between ``net38868`` and
``VDD`` at (656.06, 484.96) to (656.26, 489.22) um, inside the outline of stripe 3's cluster SRAM, whose pin edge
lies at y = 489.22 um. The net (the SRAM's ``A_BIST_EN``, driven from ``place38869`` east of the SRAM) ran on
Metal5 over the SRAM in the row of global-routing cells from y = 482.4 to 489.6 um, which holds the pin edge, and
came down to Metal4 at y = 485.1 um, onto the SRAM's own Metal4 ``VDD`` pin under the macro grid's Metal5 strap.
Inside that row only 0.38 um lie outside the SRAM, so the router found no legal place to come down.

Three trials on x7's routed database, each in an OpenROAD session of its own:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - The net's wires destroyed, a new incremental global route
     - the same guides as before; the router was stopped before its end
   * - The same, with a region adjustment of 1.0 on Metal5 over the SRAM's top row of cells
     - the same guides: the incremental route did not apply the adjustment
   * - The net's Metal5 guide over the SRAM moved one row outwards (y = 489.6 to 496.8 um), with Metal4 and
       via guides at its two ends, the old row's vias to Metal5 removed, then the detailed router alone
     - 2 violations after the first iteration, 0 after the second (5,265 s at 2 threads)

Commits b267ea0 and 041bb91 put the third into the final stage (``flow/gansu_roc/hold.tcl``): a signal net that
the ECO's last router report names in a violation inside an SRAM, and whose Metal5 guides run over an SRAM in the
row of cells that holds its top or bottom edge, gets those guides moved one row outwards after the incremental
global route, and the hold repair's router pass routes it again. On x7 the final stage moved ``net38868``.

Repair, ECO and final stages (run x7)
=====================================

.. list-table:: Each stage's own figures, slow corner, func (ns)
   :header-rows: 1

   * - Step
     - x6
     - x7
   * - Placement, after repair
     - -0.121
     - -0.121
   * - Tree, after repair
     - -0.189
     - -0.189
   * - Global route (``reports/7_1_ends.txt``), overflow 0
     - -0.425
     - -0.441 (``u_merge.row_step[1]``)
   * - Routed, extracted (``7_4_repair.log``)
     - -1.901 (total -102.8)
     - -2.618 (total -124.6)
   * - Repair stage's result, routed again and extracted (``7_5_eco.log``)
     - -0.573 (total -14.2)
     - -0.792 (total -32.9)
   * - After the ECO's strengthening, new nets on estimates
     - not run
     - -1.118 (total -82.2)
   * - ECO result, routed and extracted (``final.log``)
     - not run
     - -0.045 (total -0.1); hold +0.072 slow, -0.006 fast
   * - Final database (``reports/final_func_*.summary``)
     - not run
     - -0.045 (total -0.139); hold +0.118 slow, +0.050 fast

Before its repair, x7's routed design missed by 2.6 ns on paths through size-1 gates that drove long routed
wires (a ``nand4_1`` of 1.41 ns and a ``nor2_2`` of 0.85 ns on the worst, to ``look_tile_partner_row``). The setup
repair on routed wires only resized gates and swapped pins, since every rebuffering failed (RSZ-0075), and left
-0.560 ns at the enables of the trackers' row clock gates. The ECO stage gave 20 clock pins a leaf buffer of their
own, strengthened 631 drivers (95 resized, 474 buffered, 62 left in crowded bins) and repaired hold at 6
endpoints; on its routed, extracted wires setup came to -0.045 ns. The final stage put 13 hold buffers in,
moved ``net38868`` off the SRAM's pin edge, and its route ended with 0 violations and 0 antenna nets.

Sign-off run x7r
================

``signoff run signoff/gansu_roc.toml -D flow=build/flow_x7 -j 8 --record`` with every check but the drc and lvs
decks, from a checkout of 041bb91, whose RTL is x7's (f3951e5), took 1,645 s. It ended::

    SIGNOFF FAIL gansu_roc (not signed off): 24 passed; failed: slack, clocks; open: electrical; not
    applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

The slack and clocks checks failed only on the open-item rows of ``bist_done`` (x5h) and of clock-pin slew (x4),
under which nothing fails on x7. With those rows removed and the others rewritten, run x7r_pending (slack,
clocks and electrical only) gave slack and electrical open and clocks passed.

.. list-table::
   :header-rows: 1

   * - Item
     - x5hr (x5h)
     - x7r (x7)
   * - Setup, func and bist, slow
     - -0.085 ns, 14 endpoints, TNS -0.474 ns (``u_merge.select_hot`` to ``direct_col_q``)
     - -0.045 ns, 4 endpoints, TNS -0.139 ns (``u_table.link_index_q[2]`` to the enable of
       ``g_stripe[3].u_tracker.g_row[5]``'s clock gate)
   * - Output setup, func and bist, slow
     - -0.640 ns (``bist_done``)
     - +0.310 ns (``bist_fail``), every output met
   * - Hold, every mode
     - met, +0.050 ns at worst
     - met, +0.050 ns at worst (fast)
   * - Pin slew
     - 41 SRAM mask inputs slow, 24 typical and fast
     - 22 pins slow, 6 typical: 17 SRAM inputs (worst ``A_DIN[15]`` of stripe 1, 1.088 ns against 0.595 ns)
       and the five pins of one ``a22oi_1``'s output net
   * - Pin load
     - met
     - 4 pins, worst ``_147134_/Y`` 373 fF against 300 fF
   * - Clock-pin slew, typical
     - 297.4 ps at 9 pins
     - met
   * - Static drop, VDD and VSS
     - 0.69 %, 0.69 %
     - 0.66 % (7.92 mV), 0.68 % (8.20 mV)
   * - Power, workload
     - 83.54 mW
     - 82.94 mW
   * - Router violations, opens, shorts
     - 0
     - 0

The rtl check passes, with 16,007 of 16,031 registers' next states, 22 of 22 outputs and 3,144 of 3,144 macro
inputs proved equal and no difference in 64 random runs of 20,000 cycles. The project's own checks pass on x7's
final database (four-state run, scan shift through 7,608, 7,567, 681 and 65 flops, 252 spare groups at 2.11% of
the cell area, decap at 92.4% of the filler space, every signal net on Metal1 to Metal5, BIST of all twelve SRAMs
on the final netlist), and so does the view read-back (``make handoff check-views``).

The remaining setup miss starts at the edge table's link registers and ends at the enable of a tracker row's
clock gate (20 levels). The gate's clock pin is reached about 1 ns before the registers that it clocks, since
the tree balances the gated registers, so the enable has that much less time, and the last gate on the path is a
``nand4_1`` of 0.85 ns that the ECO's strengthening did not reach (its slew stayed under 0.6 ns). The slew misses
are on nets that the repair stage's own route lengthened after its ``repair_design``, whose drivers are off the
critical paths and under the ECO's 1.5 ns bar; commit afd1fa5 runs ``repair_design`` in the ECO stage on its
extracted wires, first in run x8.

Decks run x7_decks
==================

``signoff run signoff/gansu_roc.toml -D flow=build/flow_x7 -j 5 --only drc,lvs --out build/signoff/x7_decks``,
from the same checkout of 041bb91, on x7's GDS with seal ring and the flow's metal fill. The lvs check passed 25
of 25 items in 3,008 s. The drc check took 7,446 s; its items in the run's report.json read::

    drc 3 of 4 items passed
    gds/wires       0 shapes of the database are missing from the GDS
    gds/cells       0 cells differ between the GDS and the database
    deck            ran 863 KLayout rules, density
    pending/rule/*  nothing fails under the pending row gansu_roc:drc:rule/*: remove the row

with ``drc_violations`` 0. The kit's SRAMs, pad cells, bond pads, corner and filler cells are black boxes, and the
862 Pad.fR markers inside them, where a bond pad meets its pad cell, are not counted. The one failed item is the
open-item row of DRC left from x4, which this record's commit removes; the run's verdict was SIGNOFF FAIL on that
item alone. The decks need about 35 GB beside the command's own process.

The boundary merge's reads (run x8)
===================================

x7's global route missed on one path in the boundary merge (-0.441 ns at ``row_step``): from a builder's
``out_count`` through the merge's round-robin grant, the edge table's lookup of the granted record's entry and the
subtraction of its row. x5h's signed-off worst (-0.085 ns) ran from ``select_hot`` through the 48-entry read of
the direct sums, the add and the saturation choice to every entry. Commit 17720f9 looks up the entry row and link
bit for the record of every builder before the grant, the edge table giving one read per builder over the two
edges that its record can touch, and the grant picks among the four results. Commit 06a4c2a reads the direct sums
of a direct add's entry in the cycle before its select stage and registers them, so that the add and saturation
start from registers; the read needs no bypass while the dispatcher decides hits only in alternate cycles. Port
timing stays cycle-exact.

On x7's placement with ideal clocks and before setup repair, ``row_step`` went from -0.843 ns (22 levels) to
+1.459 ns (13 levels) and ``direct_col_q`` from -0.060 to +0.520 ns, for 37 flops and 1,482 logic cells more
(scratch runs merge_flow and merge_pre_before). The bench (15 of 15), coverage (99.33% of lines, 98.63% of
branches) and mutants (29 of 30 and 20 of 20, the same survivor) pass on it (run merge_function); the
stated-mix run gives the same crossing and split shares as before.

Run x8 is that RTL from synthesis on the flow of afd1fa5, at 4 threads and 8 routing threads:

.. list-table:: Run x8 against x7, slow corner, func (ns)
   :header-rows: 1

   * - Step
     - x7
     - x8
   * - Placement, after repair
     - -0.121
     - +0.109
   * - Tree, after repair
     - -0.189
     - -0.039
   * - Global route, after its repairs (``7_1_global_route.log``), overflow 0
     - -0.441
     - -0.013 (``g_stripe[2].u_queue.head_due``)
   * - First pass of the detailed route
     - 2 violations
     - 1 violation (3,597 s)

x8's antenna rounds were running when this record was written, and its stages are kept.

Not done
========

- Power and drop of the BIST run and of the zero sweep after reset on x7 (``make power-modes``); the figures
  quoted are x4's.
- The ECO's ``repair_design`` of afd1fa5 has not run yet on any routed database.
