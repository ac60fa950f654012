====================================================
Placement of the frozen RTL (place_07)
====================================================

Run r10: ``make -f flow/flow.mk FLOW_OUT=build/flow_r10 THREADS=8 build/flow_r10/7_1_global_route.odb`` from
a clean build folder, commits 08e6423 (RTL) and 39376cb (settings), 8 threads; the placement reports were
made afterwards with ``report.tcl`` for each mode. Synthesis to placement took about 12 minutes.

Cause and fix
=============

Run r9, on the RTL of db7a259, placed at -0.459 ns: the merge read its entries in the select cycle through the
binary edge and index, and the 48-way select's fanout took 39 buffers (4.97 ns). The decode now happens a
cycle earlier into 48 flops. The settings are those of run place_06 with 300 um builder channels.

Results
=======

::

    func  slow setup_wns -0.239 setup_tns -0.239 hold_wns -0.536
    func  fast setup_wns  3.568 setup_tns  0.000 hold_wns -0.223
    shift slow setup_wns 33.901 setup_tns  0.000 hold_wns -0.536
    shift fast setup_wns 36.902 setup_tns  0.000 hold_wns -0.223
    bist  slow setup_wns -0.239 setup_tns -0.239 hold_wns -0.536
    bist  fast setup_wns  3.568 setup_tns  0.000 hold_wns -0.223

    slack    levels   bufs logic_ns   buf_ns  wire_ns  start -> end
    -0.239       15     12    4.369    3.260    0.368  u_dispatch.cur_edge[*] -> u_dispatch.look_match_open

    PASS utilization: 52.9% (1.752 mm2 of cells and 1.484 mm2 of SRAM in 6.123 mm2)
    PASS scan: 15733 scan flops in 4 chains (clk 7497, clk 7490, rx_clk 681, spi_sck 65)
    PASS spares: 221 groups, 1.99% of cell area, farthest free row site 127 um away
    NOTE density: highest 67% of 100 um bins, 4 of 446 above 65%

One endpoint misses setup at the slow corner with ideal clocks, by 2.9% of the period. Hold is repaired
after the tree. The synthesis holds 61,549 logic and 16,207 sequential cells (77,756); after placement
there are 16,840 repair buffers, 1,762 ties and 3,094 spare cells. The picture is place_07.png.

Spare share
===========

The spare groups came to 1.99% of the standard-cell area, because each group took cells until it came
nearest its share. They now take cells until they reach it. Placement again from r10's global placement with
that change (``make -f flow/flow.mk FLOW_OUT=build/flow_sp -o build/flow_sp/5_1_global_place.odb place``,
3 threads) gives the same slack in every mode, and::

    PASS utilization: 52.9% (1.752 mm2 of cells and 1.484 mm2 of SRAM in 6.123 mm2)
    PASS spares: 221 groups, 2.17% of cell area, farthest free row site 127 um away

The clock tree and routes of record route_01 were built on the placement before this change.
