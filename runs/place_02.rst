=======================================================
Timing-driven placement on a derived outline (place_02)
=======================================================

The second placement ran ``make -f flow/flow.mk place check`` on 4 pinned threads in 463 s, on the RTL of commit
196b58a with the registered entry select of ``boundary_merge`` (committed in c6c9bb3).

Cause
=====

In place_01, repair_design split every high-fanout net into groups of eight, the kit's fanout limit, with
``sg13g2_buf_1``. Of 11,247 inserted buffers, 10,243 were ``buf_1``. The kit allows 2.5 ns of slew and 0.3 pF, so
those chains broke no electrical rule, and nothing after them looked at timing. Timing-driven global placement had
been skipped silently because the placer was called with ``-skip_io``.

Fix
===

Global placement is timing driven (one timing pass at 30% overflow), repair_design runs in a fresh session after
it, and a bounded repair_timing (four passes) follows detailed placement. Making ``buf_1`` dont-use alone reached
-14.9 ns, and a flow slew limit of 0.75 ns made repair_design run for over five minutes, so neither was kept.

The die is solved in ``flow/gansu_roc/setup.tcl`` from the synthesized cell area, the growth of every flop to its
scan twin, a repair allowance and the SRAM area, at 53% utilization and a ratio of 1.2::

  outline: die 3486 x 2905 um, core 2745.60 x 2162.16 um at (370.08, 370.44)
  west row: 19 pads in 28 slots
  east row: 23 pads in 28 slots

The repair allowance was 11% in this run and measured 15.6%, so the next run uses 15%.

Results
=======

.. list-table:: Slow-corner setup and hold at placement, ideal clocks (ns)
   :header-rows: 1

   * - Mode
     - place_01 setup
     - place_02 setup
     - place_02 hold
   * - func
     - -23.984
     - -4.541
     - -0.541
   * - shift
     - +17.683
     - +25.077
     - -0.541
   * - bist
     - -23.984
     - -4.541
     - -0.541

Floorplan check::

  PASS utilization: 54.2% (1.734 mm2 of cells and 1.484 mm2 of SRAM in 5.936 mm2)
  PASS scan: 15158 scan flops in 4 chains (clk 7190, clk 7222, rx_clk 681, spi_sck 65)
  NOTE density: highest 75% of 100 um bins, 9 of 473 above 65%

The ten worst register groups all start at an age-queue count or read pointer in ``hit_dispatch`` and end in the
edge table or a tracker's stale count, with 27 to 37 cells of logic (8.3 to 9.2 ns) and 2.5 to 3.7 ns of buffers.
That is logic depth in the RTL, which the next change pipelines. The ``tx_data`` output shows -4.09 ns with ideal
clocks because the forwarded ``tx_clk`` has no pad delay until the clock tree is built. That path was not checked
with propagated clocks.

Not run: clock tree, hold repair, routing.
