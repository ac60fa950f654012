=======================================================
Placement with the head search a cycle ahead (place_04)
=======================================================

``make place check early`` from a clean clone of commit c752c2f (RTL of 39629ae), 4 threads, 10 min 5 s with the
early sign-off run. The outline follows the new synthesis.

Cause and fix
=============

place_03's worst internal paths ran from an edge entry's valid bit through the head cycle's edge-table search and
partner close into a tracker's stale count (-1.858 ns). The search now runs a cycle ahead for the head that stays
and for the entry behind it, and the head cycle only picks between the two registered results.

Results
=======

.. list-table:: Slow-corner setup at placement, ideal clocks (ns)
   :header-rows: 1

   * - Mode
     - place_03 WNS
     - place_03 TNS
     - place_04 WNS
     - place_04 TNS
   * - func
     - -3.886
     - -383
     - -3.847
     - -127
   * - shift
     - +25.281
     - 0
     - +25.321
     - 0
   * - bist
     - -3.886
     - -383
     - -3.847
     - -127

Worst register groups in func at the slow corner::

  slack    levels   bufs logic_ns   buf_ns  start -> end
  -3.847        1      1    4.166    0.249  core_tx_data[*] -> tx_data[*]
  -3.668        1      2    3.938    0.279  core_tx_first -> tx_first
  -3.644        1      2    3.930    0.278  core_tx_valid -> tx_valid
  -1.684       18      1    9.155    0.203  u_core.u_regs.drop_count[*] -> u_core.rd_data[*]
  -1.226       10     10    4.232    4.344  u_core.u_dispatch.cur_stripe_hot[*] -> u_core.u_dispatch.look_side_live
  -1.071       20     13    5.046    3.599  u_core.g_stripe[*].u_builder.out_count[*] -> u_core.u_merge.full_row_sum[*]

The tracker paths left the list. The worst internal path is now in ``reg_file``: the receive-domain drop counter
is converted from Gray code and selected onto the SPI read data in one cycle (18 levels). Registering the binary
count is the next fix. The hit lookup's stripe select (``cur_stripe_hot``, 513 loads) is next, with more buffer than
logic delay. The output-link groups are the ideal forwarded clock, as in place_03.

Floorplan check and early sign-off::

  PASS utilization: 52.4% (1.767 mm2 of cells and 1.484 mm2 of SRAM in 6.204 mm2)
  PASS scan: 15696 scan flops in 4 chains (clk 7485, clk 7465, rx_clk 681, spi_sck 65)
  PASS spares: 221 groups, 1.97% of cell area, farthest free row site 117 um away
  NOTE density: highest 68% of 100 um bins, 4 of 492 above 65%
  PASS  exceptions   3 of 3 items passed
  PASS  constrained  26 of 26 items passed
  PASS  sdc          31 of 31 items passed

The function checks, from a clean clone of 39629ae (the same RTL and testbench): bench 14 of 14, coverage 3 of 3, mutants 27 of 30 over
all modules and 19 of 20 in control logic, ``bench_hits_per_kcycle`` 416.57. Not run: clock tree and routing on
this placement.
