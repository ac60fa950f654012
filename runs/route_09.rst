=================================================================
The Metal2 hotspot of detailed routing, and the edge-table branch
=================================================================

Padding in the hotspot (run r26)
================================

Run r25 (record route_08) stopped at the router's iteration limit with 139 of its 153 violations in one strip of
Metal2 at x = 2,270 to 2,330 um, y = 1,190 to 1,350 um, and 24 on one net at (2,880, 1,284) um. Run r26 took r25's
databases up to the clock tree and ran the global-route stage of commit 680a6a4, which gave every cell in those
two windows a site of padding on each side before its first legalization (689 cells, largest move 32 um). The
global route had no overflow and the same timing as r22's, apart from the hold repair, which met GRT-0304 on
15 nets of its incremental round and stopped earlier::

    global route, slow corner: setup worst -0.847 ns, total -214.9 ns; hold worst -0.038 ns, total -0.10 ns
    repair_timing -hold: 1030 s
    after antenna repair, fast corner: setup worst 3.332 ns, total 0.0 ns; hold worst -0.258 ns, total -0.80 ns

Detailed routing at eight threads went no better than r25's (violations after each iteration):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 12
   * - r25
     - 63,716
     - 25,961
     - 22,868
     - 4,643
     - 2,264
     - 1,742
     - 1,396
     - 1,172
     - 906
     - 601
     - 141
   * - r26
     - 64,133
     - 25,231
     - 22,622
     - 5,220
     - 2,713
     - 1,973
     - 1,361
     - 1,193
     - 1,000
     - 671
     - 208

After the 8th iteration 853 of r26's 1,000 violations lay at x = 2,200 to 2,400 um, y = 1,200 to 1,400 um, most
of them on Metal2 and Metal4 around (2,280, 1,250) um, on the dispatcher's ``frame_bits`` nets and the buffers of
long nets. The padding moved the cells but not the crowding, so it was taken out again (commit 4273f51).

The first pass ended after the 12th iteration with 208 violations in 13,158 s, against r25's 141 in 11,546 s,
and its database is kept (``7_3_route_first.odb``, which the detailed-route stage of 680a6a4 writes before its antenna rounds). The
antenna rounds that followed found 96 nets and were still running when this record was written.

Timed on extracted parasitics before any repair on the routed wires (``flow/gansu_roc/report.tcl`` with the
first-pass database as ``final``, each corner in a session of its own)::

    func slow setup_wns -2.194 setup_tns -942.120 hold_wns -0.043
    bist slow setup_wns -2.194 setup_tns -942.120 hold_wns -0.043
    func fast setup_wns 3.355 setup_tns 0.000 hold_wns -0.074

The ten worst register groups all lie in the dispatcher: the registration and link decisions from
``cur_number`` into the edge table's entries, clock gates and stale bits (22 to 27 levels, 14 to 20 buffers,
-1.63 to -2.19 ns) and the lookup from ``lookup_vertical_hot`` to ``look_vertical_live`` and ``diagonal_live``
(-1.98 and -1.92 ns). At the slow corner 264 pins break the slew limit and 140 the load limit, 26 and 22 of them
the output pads' board nets. These are the first routed figures of the current RTL. They are not sign-off
figures: no sign-off run read this database, and it still has the router's violations.

Cause
=====

The dispatcher's lookup stage ANDs the 256 open bits and 256 frame bits of each of the four stripe trackers with
that stripe's row selects (``lookup_row_hot``, ``lookup_vertical_hot``) and ORs the 128 terms of each of its 32
result bits. About 2,000 tracker outputs therefore converge on the one stage that ORs them. In r26's database after global
route the window of 100 x 160 um at (2,250, 1,200) um holds 703 cells on 1,387 nets, and 661 of those nets span more than
150 um: 146 ``frame_bits`` nets, 84 tracker nets, 32 row selects and 263 nets that the repairs made. Counted
over the whole core as long nets with a pin in each such window, the busiest windows hold up to 710 and lie along
y = 1,220 um at x = 2,560 to 2,720 um, east of the hotspot, so the count alone does not single it out. The global
route sees nothing there: its 7.2 um cells are not over capacity, and in r25's global route the Metal2 guides in
the strip are as many as in the strips beside it. The detailed router, which has to reach every
pin among them, is where the crowding shows.

Candidates for the next run, none tried on main yet: the row select and the first OR levels of each stripe inside its
tracker, so that only that stripe's 32 result bits leave it; routability-driven global placement, which spread
the same region on the edge-table branch (below, the busiest window holds 562 long nets against 710); a partial
placement blockage over the band.

Run r27, the same route of r25's global route at six threads, repeated r25's counts exactly (63,716 and 25,961
after iterations 0 and 1). It was stopped there to free the cores for the branch runs below.

Edge-table branch
=================

The three mutants that survived on the branch ``edge-table-enables`` (record route_08) are caught by a new end of
the edges run of the bench: a registration into entry 11 of edge 1 with a link to it, and full age queues whose
heads are closed early or stale, checked through ``CLUSTERS``, ``QUEUE_FULL`` and ``STATUS`` (commit 0f199df on
the branch). Each new check was seen to fail on its mutant, applied by hand in a copy of the RTL outside the
repository. The sign-off run mg_function on the branch gave bench 15 of 15, mutants 29 of 30 and 20 of 20
(the one survivor is the SPI synchronizer's first stage, as on main), and 99.32% of lines, 98.62% of branches.
The same run passes on main's RTL.

The branch was then merged with main as ``edge-table-flow`` (commit 45eb21f, main at 680a6a4, so its
global-route stage still padded the cells in r26's two windows) and taken to global route at three settings
(g6's are committed on the branch as 09240ee). Their syntheses gave the same netlist as g3's, byte for byte (77,030 cells):

.. list-table::
   :header-rows: 1

   * - Slow corner, func (ns)
     - r26 (main, 0.50)
     - g3 (0.50)
     - g4 (0.48)
     - g5 (0.45)
     - g6 (0.48, routability-driven)
   * - Placement, after repair
     - -1.063
     - -0.136
     - -0.435
     - +0.048
     - -0.429
   * - Tree, after repair
     - -1.438
     - -0.626
     - -0.726
     - -1.304
     - -1.126
   * - Global route (total)
     - -0.847 (-214.9)
     - -0.946 (-16.0)
     - -1.679 (-48.7)
     - -3.807 (-61.3)
     - -1.504 (-15.5)
   * - Overflow
     - 0
     - 12
     - 3
     - 3
     - 0

A lower density alone left overflow, and each run's bottleneck lay somewhere else (Metal3 at (662, 482) um,
Metal2 at (2,441, 1,375) um). Routability-driven placement (g6) left 44 nets over capacity after the pattern
stages instead of over 1,000, and none at the end. Rerouted in a session of its own, g6's worst setup endpoints
are 39 bits of stripe 2's ``stage3_record`` (worst -2.113 ns) and one tracker clock gate (-0.55 ns). That path
starts with a hold buffer of the tree stage (0.66 ns) and passes three size-1 and size-2 gates that drive 0.10 to
0.29 pF (0.75 to 1.05 ns each). The builder of stripe 2 sits on both sides of its SRAM, as stripe 0's did in
record route_04. The branch is not merged into main: no detailed route of it exists yet, and its global route is
not within 0.2 ns of zero.

Timing read from a saved global route
=====================================

A global-route database read in a fresh session misses routes to pins on over 370 nets (EST-0026, stopped at
its 1,000-message limit), and its timing then reads far better than in the stage's own session: -0.157 ns for
r26 against -0.847 ns, and -0.776 ns for g4 against -1.679 ns. The figures above are the stages' own. Routing
again in the fresh session (g6) gives routes to every pin and reads -2.113 ns against the stage's -1.504 ns.

Not run
=======

No sign-off run of r26 was made in this record. No equivalence check of the branch against main was run.
