===========================================================
Placement repair on every endpoint, and the output link
===========================================================

Runs r3 and r4 (``make place`` in build/flow_r3 and build/flow_r4, 4 threads) on the RTL of commit 8d50ed7, which
registers the receive counts in ``reg_file``, selects the lookup's rows before its stripe in ``hit_dispatch``,
decodes the merge's entry select ahead of the grant, reads the age queue through its one-hot pointer and
registers the dispatch stall test. r4 adds the constraints of commit c125d9e and rows cut at the halos.

Cause and fix
=============

place_04's repair had stopped at the output link. With ideal clocks the forwarded tx_clk carries none of
its divider and pad delay, and the timer launched the output registers at every clk edge, so the link read
-3.85 ns and ``repair_timing -repair_tns 0`` spent its passes there. It resized two cells in run r2::

    final |       0 |       2 |        1 |      0 |     0 |    +0.0% |   -4.090 |  -82.4 |  -275.8 |  809 | tx_data[0]

The output registers load only on the clk edge that raises tx_clk, so the constraints now give them two clk
periods to the next tx_clk edge (a multicycle path, with a testbench assertion that fails when an output
changes on another edge), and repair works on every violating endpoint (``-repair_tns 100``, 10 passes).
r3 still had the old constraints and left the output link out of its repair instead.

Rows were cut at the halos with a minimum width of 30 um, because the 20 um left in the middle of each
stack's column gap held row sites that no spare group reached (r3's floorplan check: "the row site at
(2337.8, 2553.4) is inf um from the nearest spare group").

Results
=======

.. list-table:: Slow-corner setup at placement, ideal clocks (ns)
   :header-rows: 1

   * - Run
     - Before repair
     - After repair
     - Repair time
   * - r2 (RTL 8d50ed7 without the age-queue and stall edits)
     - -4.310 (output link)
     - -4.093, internal -1.055
     - 22 s
   * - r3, output link left out of repair
     - -1.978 internal
     - -0.136, TNS -0.6
     - 36 s
   * - r4, multicycle output link (place_05)
     - -2.242
     - -0.340, TNS -0.716
     - 29 s

r4 in every mode (5_place_MODE.summary)::

    func  slow setup_wns -0.340 setup_tns -0.716 hold_wns -0.499
    func  fast setup_wns  3.579 setup_tns  0.000 hold_wns -0.209
    shift slow setup_wns 33.133 setup_tns  0.000 hold_wns -0.499
    bist  slow setup_wns -0.340 setup_tns -0.716 hold_wns -0.499

The floorplan check passed (51.9% utilization on the derived outline of 3552 x 2960 um, spares 1.99% with the
farthest free row site 117 um away, highest density 71% in one 100 um bin near the north cluster row).
Global routing of r2's floorplan (40 um halos, cluster SRAMs in rows of two) overflowed by 33 at the slit
between cluster SRAM 2 and histogram bank 4, which led to the floorplan of run place_06.
