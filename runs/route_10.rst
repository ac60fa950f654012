============================================================
The lookup split by stripe, and the edge-table branch merged
============================================================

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

Delay cells at the pads and sizing on the global route (run x4)
===============================================================

Run x4 took x1's databases up to placement and ran the tree and global-route stages of commit 60c4e0f, with two
changes, each aimed at one of x1's two groups of misses:

- The four delay cells between each ``tx_data``, ``tx_valid`` and ``tx_first`` register and its pad
  (``flow/gansu_roc/clock.tcl``) stand at the pad's input pin instead of at the register, so the last of them
  drives only the pad, and the register's buffer drives the long wire.
- The global-route stage repairs setup by sizing and pin swaps only (``repair_timing -setup -skip_buffering
  -skip_gate_cloning -skip_buffer_removal``), with no margin, before its hold repair. The full repair had stopped
  on CUGR's routes (RSZ-0074, runs r21 and r22); a larger gate mends x1's builder misses without new nets. The stage
  now also writes its worst endpoints and paths (``reports/7_1_ends.txt``, ``reports/7_1_paths.txt``), since a
  saved global route read in a later session times far too well.

The stages' own figures, slow corner, func:

.. list-table::
   :header-rows: 1

   * - Step
     - x1
     - x4
   * - Tree, after repair (setup, slow)
     - -1.173 (total -7.3)
     - -0.060 (total -0.2)
   * - Global route
     - -0.791 (total -2.4)
     - -0.616 (total -8.7)
   * - After setup sizing
     - (none)
     - +0.001 (4 cells sized up, 18 s)
   * - After antenna repair
     - -0.803 (total -2.5)
     - +0.003 (total 0)
   * - Hold after antenna repair, slow and fast
     - +0.161, -0.003
     - +0.072, -0.086
   * - Overflow
     - 0
     - 0

The repair ran through without GRT-0304 or RSZ-0074. The worst setup endpoints left are stripe 0's
``stage3_record`` (0.00 to 0.08 ns) and the boundary merge's output energy (0.05 ns); ``tx_data[4]`` and
``tx_data[0]`` have +0.58 ns. Hold at the outputs against ``tx_clk`` is judged at the fast corner alone (the tree
stage's note), and no such report of x4 was made here.

Detailed routes
===============

The detailed route of x1 started from its global route at ten threads. After its first three iterations it had
49,210, 13,727 and 11,812 violations, against 64,133, 25,231 and 22,622 for r26 at eight threads. It was stopped
there, since x4's global route met the 0.2 ns rule first, and x4's detailed route took its cores at fourteen
threads (``ROUTE_THREADS=14``).

The detailed route of x4 (``7_3_route.log``), violations after each iteration of the first pass:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 8
     - 12
   * - r26 (flat lookup, 8 threads)
     - 64,133
     - 25,231
     - 22,622
     - 5,220
     - 2,713
     - 1,973
     - 1,000
     - 208
   * - x4 (lookup by stripe, 14 threads)
     - 50,098
     - 13,274
     - 11,068
     - 577
     - 42
     - 18
     - 8
     - 5

The first pass took 1,906 s against r26's 13,158 s, and the crowding of the lookup stage is gone. The five
violations left were Metal4 shorts on two nets at the pin edge of stripe 3's SRAM: ``net38874``, a BIST data net
that feeds seven adjacent ``A_BIST_DIN`` pins, against the macro's ``VDD`` and ``VSS``, and ``net28015``
(``A_ADDR[0]``) against the macro's obstruction. Two antenna rounds followed (777 s and 629 s), after which no
net broke the antenna rule and the five shorts were still there. The repair stage routed both nets again, among
its 653 changed nets, and its detailed route ended with none.

Repair and ECO on the routed wires of x4
========================================

Each stage's own figures, slow corner, func, on parasitics extracted in a session of its own:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup worst (total), ns
     - Hold worst, slow and fast, ns
   * - Global route, after antenna repair
     - +0.003 (0)
     - +0.072, -0.086
   * - Detailed route, extracted
     - -1.553 (-152.2)
     - -0.059, -0.066
   * - Repair stage: 5 cells resized and 36 buffers by repair_design, 129 cells sized up and 85 pin swaps by
       repair_timing (no buffers, RSZ-0075), 98 hold buffers; extracted again
     - -1.245 (-157.3)
     - +0.137, +0.029
   * - ECO stage: 27 drivers resized and 423 buffered by ``strengthen_drivers``; final reports
       (``reports/final_func_slow.summary``)
     - -0.991 (-66.7)
     - -0.133, -0.085

The ECO stage's detailed route and its antenna round ended with no violation and no antenna net
(``reports/final_route_drc.rpt`` and ``reports/final_antennas.txt`` are empty). Detailed routing lost 1.56 ns
against the global route, about as much as r26 lost (-0.847 to -2.194 ns).

The worst groups of the final database (``reports/final_func_slow_depth.txt``):

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Levels
     - Buffers
     - Buffer delay (ns)
     - From, to
   * - -0.991
     - 1
     - 1
     - 0.56
     - ``core_bist_fail`` to the ``bist_fail`` pin
   * - -0.928
     - 16
     - 11
     - 4.27
     - ``g_stripe[*].u_queue.full`` to the edge table's ``valid_q``
   * - -0.912
     - 16
     - 12
     - 4.43
     - ``u_queue.full`` to the edge table's ``linked_q``
   * - -0.911
     - 18
     - 11
     - 4.13
     - ``u_queue.full`` to ``entry_stale``
   * - -0.614
     - 1
     - 2
     - 0.92
     - ``core_bist_done`` to the ``bist_done`` pin
   * - -0.520
     - 16
     - 8
     - 3.88
     - ``table_edge_hot`` to ``entry_stale``
   * - -0.226
     - 25
     - 5
     - 3.21
     - the builders' ``stage3_addr`` to ``stage3_record``

The age queues' ``full`` flags fan out to every entry of the edge table through trees of eleven and twelve
buffers, which cost over 4 ns; copies of the flag at its loads, as the row decode has, are the next RTL
candidate. ``bist_done`` and ``bist_fail`` are the outputs of DR-19.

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

Sign-off of x4
==============

The sign-off command ran every check but the drc and lvs decks on x4's final database twice: run x4, with the
open items of r12f, and run x4r, with the open items rewritten from x4's figures and ``--record``, which wrote
runs/signoff.csv. x4r ended::

    SIGNOFF PARTIAL gansu_roc (not signed off): 24 passed; open: slack, clocks, electrical; not applicable:
    frozen, rebuilt, levels, faults, record; not run: drc, lvs

and x4 ended::

    SIGNOFF FAIL gansu_roc (not signed off): 24 passed; failed: slack, record; open: clocks, electrical;
    not applicable: frozen, rebuilt, levels, faults; not run: drc, lvs

``slack`` failed on hold in func and bist, which had no open item, and ``record`` on the figures of r12f in
runs/signoff.csv. The checks that failed on r12f and pass on x4: ``macros``, ``ir``, ``sdc``, ``rtl`` (16,006 of
16,030 registers proved, no difference in 64 random runs), port skew in ``clocks`` (0.140 ns) and the output
budgets of the scan outputs. The project's own checks all pass on x4's final database (``make check-own``).

By class of the closure work, r12f against x4:

.. list-table::
   :header-rows: 1

   * - Class
     - r12f
     - x4
   * - Setup, slow corner, func and bist
     - -2.975 ns, 2,500 endpoints, TNS -1,087 ns
     - -0.928 ns, 151 endpoints, TNS -65.1 ns
   * - Output budgets of the clk test and status pins (DR-19)
     - -2.609 ns at ``scan_out[1]``, 4 endpoints
     - -0.991 ns at ``bist_fail``, 2 endpoints (``bist_fail``, ``bist_done``)
   * - Port skew
     - 0.598 ns at ``bank_data[63]``
     - 0.140 ns, met
   * - Hold
     - -0.817 ns in shift at the receive inputs
     - receive inputs met; -0.133 ns (slow) and -0.085 ns (fast) at 3 to 7 SRAM BIST inputs in every mode
   * - Slew and load
     - 93 slew and 71 load pins (slow), 7 SRAM BIST inputs (fast)
     - 40 slew pins (slow), 24 (typical, fast), all SRAM BIST inputs; no load miss
   * - Clock-pin slew, typical corner
     - 239.5 ps at 14 pins
     - 297.4 ps at 9 pins
   * - Static drop per rail
     - 0.678 % and 0.638 %
     - 0.686 % and 0.689 %
   * - Metal density
     - 73 markers with the kit's fill
     - decks running at this commit

Power modes of x4
=================

``make power-modes FLOW_OUT=build/flow_x4`` (runs power_bist and power_sweep, one core each), typical corner, func:

.. list-table::
   :header-rows: 1

   * - Activity
     - Power (mW)
     - Drop, VDD
     - Drop, VSS
   * - Workload (run x4r)
     - 83.54
     - 0.686 %
     - 0.689 %
   * - Memory BIST of the bist run
     - 81.83
     - 0.626 %
     - 0.652 %
   * - Zero sweep of the banks after reset
     - 73.05
     - 0.605 %
     - 0.597 %

Not run
=======

The drc and lvs decks on x4's GDS had not finished when this record was written. ``make handoff check-views`` was not run on x4. No equivalence check of
the edge-table branch against the RTL before it was run: its change is a change of structure, checked by the
bench, the mutants and the sign-off command's rtl check on x4 above.
