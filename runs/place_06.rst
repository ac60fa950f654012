=========================================================
Cluster SRAMs in the west corners, frozen outline
=========================================================

Run r6: ``make place FLOW_OUT=build/flow_r6 -o build/flow_r6/1_synth.v`` on r4's synthesis (RTL 8d50ed7),
4 threads, about 11 minutes, with the floorplan of commit 67083c3.

Cause and fix
=============

The rows of two cluster SRAMs beside the histogram stacks left north-south routes only in the gaps between
macros (80 um between cluster SRAMs, the slits at the stacks, 100 um between the histogram columns), and
every net from the south pads and the SPI, register and BIST logic in the corners crossed there. Global
routing overflowed at those gaps twice (run groute_01 with 20 um halos, and r2's placement with 40 um). The
cluster SRAMs now stand in two facing pairs in the west corners, C0 (R0) above C1 (MX) in the north and C2
(R0) above C3 (MX) in the south, each pair around a 200 um builder channel. A free column about 440 um wide
runs the full height between the pairs and the stacks.

The outline is frozen at 3528 x 2940 um (core 2787.84 x 2196.18 um at (370.08, 370.44)), the die at which the
placed cells and SRAMs fill 53% of the core. The derived outline of r4 gave 51.9%.

Results
=======

::

    func  slow setup_wns -0.167 setup_tns -0.241 hold_wns -0.535
    func  fast setup_wns  3.686 setup_tns  0.000 hold_wns -0.221
    shift slow setup_wns 33.815 setup_tns  0.000 hold_wns -0.535
    bist  slow setup_wns -0.167 setup_tns -0.241 hold_wns -0.535

    slack    levels   bufs logic_ns   buf_ns  wire_ns  start -> end
    -0.167       14     10    4.281    3.337    0.257  u_dispatch.cur_edge_hot[*] -> u_dispatch.look_tile_partner_valid
    -0.029       24     13    4.846    2.739    0.174  g_stripe[*].u_builder.out_count[*] -> u_merge.full_energy[*]

    PASS utilization: 52.8% (1.750 mm2 of cells and 1.484 mm2 of SRAM in 6.123 mm2)
    PASS spares: 221 groups, 1.99% of cell area, farthest free row site 127 um away
    NOTE density: highest 68% of 100 um bins, 4 of 446 above 65%

Cells after placement: 60,810 logic, 16,184 sequential, 16,815 buffers, 1,758 ties, 3,094 spare cells.
Hold is repaired after the clock tree. The placement is the picture place_06.png.
