=============================================
First placement of the full design (place_01)
=============================================

The first full RTL went through synthesis, pad ring, floorplan, scan flop replacement, power grid and global
placement with ``make -f flow/flow.mk place check`` at commit 7d7981a (4 threads, 5 min 31 s). The die was the
plan's 3,120 x 2,600 um.

Cell counts
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Sequential
     - Logic
     - Buffers
     - Ties
     - Standard-cell area
   * - synthesis (``1_synth.v``)
     - 15,731
     - 62,657
     - 88,248
     - 2
     - 1.32 mm2 without buffers
   * - placement (scan flops, repair, shared ties, spares)
     - 15,731
     - 62,657
     - 11,502
     - 1,733
     - 1.66 mm2 without spares

The plan estimated about 9,500 flops and 30,000 cells. At ``BM_ENTRIES`` = 16 the first synthesis holds 78,388
logic and sequential cells, and the same RTL synthesised with Yosys's default ABC script gave 67,118 cells at
``BM_ENTRIES`` = 16 and 55,350 at 8. Most of the excess is in the clustering core: per-tile trackers, age queues
and the edge table in ``hit_dispatch`` (about 7,100 flops), and ``boundary_merge`` (2,800 flops).

Findings
========

The floorplan check failed on utilization and passed everything else::

  FAIL utilization: 71.1% (1.657 mm2 of cells and 1.484 mm2 of SRAM in 4.417 mm2)
  PASS keepouts: 12 macros, pin side 10 um, elsewhere 20 um
  PASS orientation: 12 SRAMs with pins facing a channel
  PASS spares: 221 groups, 1.98% of cell area, farthest free row site 133 um away
  NOTE density: highest 75% of 100 um bins, 73 of 312 above 65%

Timing at the slow corner with ideal clocks::

  func slow setup_wns -23.984 setup_tns -84757.531 hold_wns -0.558
  shift slow setup_wns 17.683 setup_tns 0.000 hold_wns -0.558
  bist slow setup_wns -23.984 setup_tns -84757.531 hold_wns -0.558

The worst path runs from ``u_dispatch.cur_number`` to a tracker's open bit (``g_stripe[3].u_tracker.g_row[19]``)
through about 25 gates and 20 ns of ``sg13g2_buf_1`` fanout chains with slews of 1 to 1.9 ns. The decision of
``hit_dispatch`` fans out to every tracker row in one cycle, and repair_design buffered those nets with the
smallest buffer.

Fixes that followed
===================

The boundary merge collects member records in a pool of eight merge slots instead of per-entry sums, and every
builder's age-queue head is tested in each head cycle (commit 196b58a). The flow moved to timing-driven placement
and derives the die from the synthesized area at 53% utilization (run place_02).

Not checked in this run: clock tree, routing, hold repair and scan chains (not yet stitched).
