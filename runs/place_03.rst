=================================================
Placement of the re-pipelined dispatch (place_03)
=================================================

``make place check FLOW_OUT=build/flow_rtl3`` on 4 pinned threads, RTL of commit f957b24, flow of commit c6c9bb3.
The outline follows the new synthesis::

  outline: die 3516 x 2930 um, core 2775.84 x 2188.62 um at (370.08, 370.44)

Cause and fix
=============

In place_02 every one of the ten worst register groups ran from an age-queue count or read pointer through the
head lookup, the full-queue evict and the edge-table search into an edge entry or a tracker stale count, with 27
to 37 cells of logic. The RTL now registers the head lookup in the head cycle, computes the next head's deadline
and stale tests a cycle ahead, searches the edge table with one compare per entry, and decodes tracker writes
from registered per-stripe copies instead of one decision net with about 1,030 loads.

Results
=======

.. list-table:: Slow-corner setup at placement, ideal clocks (ns)
   :header-rows: 1

   * - Mode
     - place_02 WNS
     - place_02 TNS
     - place_03 WNS
     - place_03 TNS
   * - func
     - -4.541
     - -9,064
     - -3.886
     - -383
   * - shift
     - +25.077
     - 0
     - +25.281
     - 0
   * - bist
     - -4.541
     - -9,064
     - -3.886
     - -383

Worst register groups in func at the slow corner::

  slack    levels   bufs logic_ns   buf_ns  start -> end
  -3.886        1      1    4.158    0.264  core_tx_data[*] -> tx_data[*]
  -3.804        1      2    4.038    0.318  core_tx_valid -> tx_valid
  -3.723        1      2    3.980    0.292  core_tx_first -> tx_first
  -1.858       23     12    6.112    3.253  u_table.g_edge[*].g_entry[*].valid_q -> u_tracker.g_row[*].g_left.stale_q[*]
  -1.637       22     13    5.764    3.376  u_table.g_edge[*].g_entry[*].valid_q -> u_tracker.g_row[*].open_q[*]
  -1.425       22      9    6.255    2.460  u_table.g_edge[*].g_entry[*].valid_q -> u_tracker.g_row[*].g_right.stale_q[*]

The three output-link groups are the forwarded clock seen without latency: with ideal clocks ``tx_clk`` has no
divider or pad delay at its port, while its data cross the same pad cell (4.0 to 4.2 ns). They were not checked
with propagated clocks in this run. The worst internal path is -1.858 ns, against the -0.42 ns that the placement
target allows, in the head cycle's partner close into a tracker's stale count.

Floorplan check::

  PASS utilization: 52.6% (1.712 mm2 of cells and 1.484 mm2 of SRAM in 6.075 mm2)
  PASS scan: 15350 scan flops in 4 chains (clk 7286, clk 7318, rx_clk 681, spi_sck 65)
  PASS spares: 212 groups, 1.95% of cell area, farthest free row site 120 um away
  NOTE density: highest 70% of 100 um bins, 5 of 489 above 65%

The spare groups come to 1.95% of the final cell area. The floorplan check accepts a band of 1.8% to 2.5%, but
the target reads 2%, so this is carried as a miss of 0.05 points until the groups are sized to reach it. Not run:
clock tree, hold repair, routing.
