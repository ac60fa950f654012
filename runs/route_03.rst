=====================================================================
Committed rebuild to GDS and the whole sign-off run (route_03)
=====================================================================

.. image:: route_03.png

Run r12 in build/flow_r12, 8 threads (``make FLOW_OUT=build/flow_r12 THREADS=8 ROUTE_THREADS=8 route finish``
in a clean checkout). Synthesis to placement are those of commit 002b0bd (the spare change), copied from run
r11 with equal stamps; the clock tree to detailed routing ran at commit cfc34ea and b97b70b, whose stage scripts
up to detailed routing are the same. The sign-off run read build/flow_r12s: the routed database 7_3_route.odb
of r12, in which 72 nets that shared their buffer's name were renamed (fixed in the flow at 8de4789), and its
GDS from the flow's GDS rule: ``signoff run signoff/gansu_roc.toml -D flow=build/flow_r12s -j 8 --record``,
configuration of 8b1fda3. The repair stage after detailed routing (route_repair.tcl) had not finished when the
sign-off run started, so these figures are of the routed database before it. The sign-off run was stopped by
the machine's memory limit after about 15 minutes (the kernel ended the sign-off process while the repair
stage, paused, still held 8 GB), once its power check had passed: the checks from lock to power below ran, the
decks, routing, LVS, IR, rtl and project checks did not.

Sign-off, checks that ran
=========================

::

    PASS  lock, design, size, placement, structure, bench, antenna, crossings, equiv, coverage, parasitics,
          corners, grid, macros, gatesim, exceptions, constrained, sdc
    PASS  power        80.79 mW on the run test=workload, mode func, corner typ_1p20V_25C
    FAIL  electrical   slew: 203 pins at slow (worst place31188/A 5.29 ns), 6 at fast (A_BIST_BM 0.637 ns,
                       at most 0.38); capacitance: 92 pins at slow (worst 464.6 fF, at most 300)
    FAIL  slack        setup func and bist slow -3.645 ns (2,424 endpoints); output_setup -2.6185 ns at scan_out[1]
                       (4 endpoints); hold func slow -0.130 ns at rx_first, fast -0.036 ns (13 endpoints);
                       hold shift slow -1.13 ns (19 endpoints); typical and fast setup met; tx output hold met
    FAIL  clocks       port_skew clk 0.607 ns (at most 0.5) at bank_data[63]; clock-pin slew 251 ps at 11 pins

Against r10 (record route_02): the antenna, crossings, grid and sdc checks now pass, setup went from -6.913 to
-3.645 ns, slow-corner slew misses from 399 to 203 pins, clock-pin slew misses from 87 to 11, and the tx output
hold from -1.058 ns to met.

Repair stage
============

It finished after the sign-off run had stopped (build/flow_r12/final.odb, 11:56)::

    routed, slow corner: setup worst -3.645 ns, total -2013.4 ns; hold worst -0.130 ns
    [INFO RSZ-0038] Inserted 97 buffers in 197 nets.
    final | ... | -2.619 | -197.3 | -95.5 | 286 | scan_out[1]      (repair_timing -setup, 415 s)
    [INFO RSZ-0032] Inserted 130 hold buffers.
    nets routed again: 2662
    detailed_route: 2186 s, then one antenna round (23 diodes) and a second (1 diode), 0 antenna nets

Its in-session figures use the flow's extraction, which matched the sign-off's worst setup to the picosecond
on the routed database (-3.645 ns); no sign-off run has read its result yet.

Clock tree
==========

::

    clkbuf_0_core_spi_sck: 16 loads in 2 groups
    clock leaves shortened: 301
    after the tree, slow corner: setup worst -3.426 ns, total -543.7 ns; hold worst -2.662 ns
    [INFO RSZ-0032] Inserted 2763 hold buffers.
    after repair, slow corner: setup worst -2.812 ns, total -49.8 ns; hold worst 0.011 ns
    after repair, fast corner: setup worst 1.782 ns, total 0.0 ns; hold worst 0.024 ns

With the port budgets counted from the clock pins, the worst setup paths after the tree are the clk test and
status outputs (``scan_out[0]``, ``scan_out[1]``, ``bist_done``, ``bist_fail``), and the worst hold paths the
inputs (scan_in and the receive link), which the hold repair padded.

Global route, fill and detailed route
=====================================

::

    Nets with overflow: 35.                       (last congestion iteration)
    Total wire overflow:   0
    repair_design on the global route: 54 s
    after hold repair, slow corner: setup worst -2.415 ns, total -256.0 ns; hold worst 0.056 ns
    [INFO GRT-0015] Inserted 461 diodes.
    filler space: 2158811 um2, decap 2020048 um2 (93.6%), plain fill 138763 um2
    [INFO DRT-0199]   Number of violations = 59973.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 0.       (iteration 8)
    detailed_route: 3830 s
    [INFO ANT-0002] Found 101 net violations.        (first antenna round)
    [INFO ANT-0002] Found 1 net violations.          (second)
    [INFO ANT-0002] Found 0 net violations.

Each antenna round reran the router's first passes over the whole design, 20 and 17 minutes.

Own checks on the sign-off database
===================================

``make check-own FLOW_OUT=build/flow_r12s``::

    PASS fourstate_rtl: 0 unknown samples; rises seen: tx_clk 28601, tx_valid 1, tx_first 1, spi_miso 29, bist_done 1
    PASS scan_shift: 4 chains (clk 7497, clk 7490, rx_clk 681, spi_sck 65) on build/flow_r12s/final.odb
    PASS spares_groups: 252 groups, 2.17% of cell area, farthest free row site 111 um away
    PASS decap_share: 93.6% of 2157875 um2 of filler space, 166445 decap and 51690 fill cells
    BIST_PASS fff, bist_fail 0, done after 51259 cycles (final netlist of build/flow_r12s/final.odb)

The decap and BIST items then failed only because their pending rows had to go, which this commit does.
