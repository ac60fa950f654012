====
Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (mm2)
     - Utilization
   * - `place_01 <place_01.rst>`_
     - 7d7981a
     - global placement
     - -23.984 (func, slow)
     - -84,758
     - -0.558
     - not routed
     - not routed
     - 1.66
     - 71.1%
   * - `place_02 <place_02.rst>`_
     - c6c9bb3
     - placement
     - -4.541 (func, slow)
     - -9,064
     - -0.541
     - not routed
     - not routed
     - 1.73
     - 54.2%
   * - `place_03 <place_03.rst>`_
     - f957b24
     - placement
     - -3.886 (func, slow; -1.858 internal)
     - -383
     - -0.528
     - not routed
     - not routed
     - 1.71
     - 52.6%
   * - `cts_01 <cts_01.rst>`_
     - after 39629ae
     - clock tree
     - -5.121 (func, slow)
     - -10,295
     - -2.224 (tx outputs)
     - not routed
     - not routed
     - 
     - 
   * - `groute_01 <groute_01.rst>`_
     - after 39629ae
     - global route (failed, overflow 7)
     - -7.184 (func, slow)
     - 
     - -0.749 (fast)
     - 7
     - not routed
     - 
     - 
   * - `place_04 <place_04.rst>`_
     - c752c2f
     - placement
     - -3.847 (func, slow; -1.684 internal)
     - -127
     - -0.531
     - not routed
     - not routed
     - 1.77
     - 52.4%
   * - `groute_02 <place_05.rst>`_
     - 8d50ed7 (r2)
     - global route (failed, overflow 33)
     - -7.253 (func, slow)
     - -3,651
     - -1.033
     - 33
     - not routed
     -
     -
   * - `place_05 <place_05.rst>`_
     - c125d9e (r4)
     - placement
     - -0.340 (func, slow)
     - -0.716
     - -0.499
     - not routed
     - not routed
     - 1.76
     - 51.9%
   * - `place_06 <place_06.rst>`_
     - 67083c3 (r6)
     - placement
     - -0.167 (func, slow)
     - -0.241
     - -0.535
     - not routed
     - not routed
     - 1.75
     - 52.8%
   * - `place_07 <place_07.rst>`_
     - 08e6423 (r10)
     - placement
     - -0.239 (func, slow)
     - -0.239
     - -0.536
     - not routed
     - not routed
     - 1.75
     - 52.9%
   * - `route_01 <route_01.rst>`_
     - 08e6423 (r10)
     - global route and fill
     - -0.832 (func, slow, after the tree)
     - -98.6
     - -0.060 (fast, global route)
     - 0
     - not routed
     - 2.03
     - 
   * - `route_02 <route_02.rst>`_
     - 08e6423 (r10)
     - detailed route, GDS, sign-off
     - -6.913 (func, slow, sign-off)
     - -1,778
     - -0.078 (fast, sign-off)
     - 0
     - 4 shorts
     - 2.03
     - 
   * - `route_03 <route_03.rst>`_
     - b97b70b (r12)
     - detailed route, GDS, sign-off
     - -3.645 (func, slow, sign-off)
     - -2,005
     - -1.130 (shift, slow, sign-off)
     - 0
     - 0
     - 2.04
     - 52.9%
   * - `route_04 <route_04.rst>`_
     - b97b70b (r12f)
     - repair stage, GDS, whole sign-off
     - -2.975 (func, slow, sign-off)
     - -1,087
     - -0.817 (shift, slow, sign-off)
     - 0
     - 0 (router); 73 density markers (decks)
     - 2.05
     - 52.9%
   * - `route_05 <route_05.rst>`_
     - ECO stage (r13)
     - timing ECO, detailed route stopped
     - -2.665 (func, slow, estimate before routing)
     - -348
     - -0.817 (before the ECO's hold repair)
     - 0
     - 268 after iteration 9 (router)
     - not saved
     - 
   * - `route_06 <route_06.rst>`_
     - ECO stage (r14)
     - timing ECO, detailed route and antenna rounds running
     - -2.665 (func, slow, estimate before routing)
     - -1,012
     - 
     - 0
     - 0 after detailed route, 2 in the first antenna round
     - not saved
     - 
   * - `route_07 <route_07.rst>`_
     - r15 (r12's synthesis, 460ad90's flow settings in part)
     - global route
     - -0.857 (func, slow, global route after repair)
     - -99
     - +0.121 (slow, global route)
     - 0
     - not routed
     - 
     - 
   * - `route_07 <route_07.rst>`_
     - r18 (RTL d0e1a68, flow 460ad90 but density 0.62)
     - global route (failed, overflow 26)
     - -0.850 (func, slow, global route after repair)
     - -92
     - -0.317 (slow, global route)
     - 26
     - not routed
     - 1.78
     - 53.3%
   * - `route_07 <route_07.rst>`_
     - r19 (RTL d0e1a68, flow 460ad90)
     - global route (stopped, GRT-0228)
     - -1.380 (func, slow, global route before repair)
     - -152
     - -0.384 (fast, global route before repair)
     - 5
     - not routed
     - 1.78
     - 53.4%
   * - `route_07 <route_07.rst>`_
     - r21 (r19 at placement density 0.50)
     - global route (stopped, RSZ-0074)
     - -0.855 (func, slow, global route before repair)
     - -226
     - -0.302 (fast, global route before repair)
     - 0
     - not routed
     - 
     - 
   * - `route_08 <route_08.rst>`_
     - r22 (r21's tree, 18c438b's global route)
     - global route
     - -0.870 (func, slow, global route after its hold and antenna repair)
     - -225
     - -0.014 (fast, global route)
     - 0
     - not routed
     - 
     - 
   * - `route_08 <route_08.rst>`_
     - r24 (r21's tree, FastRoute)
     - global route (stopped by hand in its hold repair)
     - -1.155 (func, slow, global route after setup repair)
     - -337
     - -0.239 (fast, global route before repair)
     - 0
     - not routed
     - 
     - 
   * - `route_08 <route_08.rst>`_
     - r25 (18c438b, current RTL)
     - detailed route, stopped in its fifth antenna round by the end of the session, no database kept
     - not timed
     - 
     - 
     - 0
     - 153 router violations after the second antenna round, 139 in one strip at the core's middle
     - 
     - 
   * - `route_09 <route_09.rst>`_
     - r26 (680a6a4, current RTL, r25's tree)
     - detailed route, first pass (antenna rounds running)
     - -2.194 (func, slow, extracted, before repair)
     - -942
     - -0.074 (fast, extracted)
     - 0
     - 208 router violations after the first pass
     - 
     - 
   * - `route_09 <route_09.rst>`_
     - g4 (edge-table branch, density 0.48)
     - global route
     - -1.679 (func, slow, global route)
     - -48.7
     - -0.100 (fast, global route)
     - 3
     - not routed
     - 
     - 
   * - `route_09 <route_09.rst>`_
     - g5 (edge-table branch, density 0.45)
     - global route
     - -3.807 (func, slow, global route)
     - -61.3
     - -0.167 (fast, global route)
     - 3
     - not routed
     - 
     - 
   * - `route_09 <route_09.rst>`_
     - g6 (edge-table-flow 09240ee, routability-driven)
     - global route
     - -1.504 (func, slow, global route)
     - -15.5
     - -0.151 (fast, global route)
     - 0
     - not routed
     - 
     - 
   * - `route_10 <route_10.rst>`_
     - r26e (r26's first pass, repair stage of d31909e)
     - repair on routed wires, stopped in its incremental route
     - -2.096 (func, slow, extracted, after sizing)
     - -670.0 (endpoints' total)
     - +0.050 (wire-load estimate)
     - 0
     - not counted
     - 
     - 
   * - `route_10 <route_10.rst>`_
     - x1 (858a2d9, lookup by stripe)
     - global route
     - -0.803 (func, slow, global route)
     - -2.5
     - -0.003 (fast, global route)
     - 0
     - not routed
     - 
     - 
   * - `route_10 <route_10.rst>`_
     - x2 (g6's stages to the power grid, builder fences)
     - global placement, diverged (GPL-0305)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `route_10 <route_10.rst>`_
     - x3 (858a2d9, density 0.50)
     - global route
     - -0.940 (func, slow, global route)
     - -4.6
     - -0.021 (fast, global route)
     - 0
     - not routed
     - 
     - 
   * - `route_10 <route_10.rst>`_
     - x4 (7795c05 on the RTL of 858a2d9), sign-off run x4r
     - final database, sign-off run without the drc and lvs decks (SIGNOFF PARTIAL, slack, clocks and electrical open)
     - -0.991 (func, slow, signed off; -0.928 at the registers)
     - -65.1
     - -0.133 (slow, signed off), -0.085 (fast)
     - 0
     - 0 router violations, 0 antenna nets; decks running
     - 2.07
     - 58.1% (placed cells of the routed design)
   * - `route_11 <route_11.rst>`_
     - x5 (x4 to the detailed route, repair and ECO of 4c92012)
     - final database
     - -0.085 (func, slow, flow's final report; -0.640 at ``bist_done``)
     - -1.1
     - -0.134 (slow), -0.091 (fast)
     - 0
     - 0 router violations, 0 antenna nets
     - 
     - 
   * - `route_11 <route_11.rst>`_
     - x5h (x5's ECO result, hold stage of 86306da), sign-off runs x5hr and x5h_rtl
     - final database, sign-off run without the drc and lvs decks (slack, clocks and electrical open)
     - -0.640 (func, slow, signed off, ``bist_done``; -0.085 at the registers)
     - -1.1
     - met at every corner (signed off)
     - 0
     - 0 router violations, 0 antenna nets
     - 
     - 
   * - `route_11 <route_11.rst>`_
     - x6 (86306da, RTL f3951e5, from synthesis)
     - repair stage on routed wires, not finished
     - -0.425 (func, slow, global route)
     - -1.3
     - -0.054 (fast, global route)
     - 0
     - 192 after the detailed route, 20 after the repair stage's route
     - 
     - 
   * - `route_12 <route_12.rst>`_
     - x7 (RTL f3951e5, x6's stages to global placement, then the flow of 041bb91), sign-off runs x7r and
       x7r_pending, decks run x7_decks
     - final database, sign-off run without the drc and lvs decks (slack and electrical open); drc and lvs
       decks on its GDS
     - -0.045 (func, slow, signed off, 4 endpoints)
     - -0.139
     - met at every corner (signed off)
     - 0
     - 0 router violations, 0 antenna nets; 0 drc markers outside the kit's black boxes, LVS 25 of 25
     - 2.10
     - 
   * - `route_12 <route_12.rst>`_
     - x8 (RTL 06a4c2a, flow afd1fa5, from synthesis)
     - detailed route, antenna rounds running
     - -0.013 (func, slow, global route)
     - -0.0
     - -0.661 (slow, global route, before the later hold repairs)
     - 0
     - 1 after the first pass
     - 
     - 
   * - `route_13 <route_13.rst>`_
     - x7e (x7 to the repair stage, ECO and final stages of 70317ca)
     - final database
     - -0.357 (func, slow)
     - -24.5
     - -0.002 (fast, before the final stage's repair)
     - 0
     - 0 router violations, 0 antenna nets
     - 
     - 
   * - `route_13 <route_13.rst>`_
     - x8 to the ECO stage (flow 70317ca), x8c (final stage of e1f9a4b), sign-off run x8cr
     - final database, sign-off run without the drc and lvs decks (electrical failed)
     - +0.052 (func and bist, slow, signed off)
     - 0
     - met at every corner (signed off)
     - 0
     - 0 router violations, 0 antenna nets
     - 
     - 
   * - `route_13 <route_13.rst>`_
     - x8b (x8 to the repair stage, ECO and final stages of e1f9a4b), sign-off run x8br
     - final database, sign-off run without the drc and lvs decks (electrical failed)
     - +0.052 (func and bist, slow, signed off)
     - 0
     - +0.051 (fast, signed off)
     - 0
     - 0 router violations, 0 antenna nets
     - 
     - 
   * - `route_13 <route_13.rst>`_
     - x8d (x8b to the ECO stage, final stage of 9a1a9e5), sign-off run x8dr
     - final database, sign-off run without the drc and lvs decks (nothing failed)
     - +0.056 (func and bist, slow, signed off)
     - 0
     - +0.042 (fast, signed off)
     - 0
     - 0 router violations, 0 antenna nets
     - 
     - 
   * - `release_01 <release_01.rst>`_
     - rel1 (``make release`` on a clean clone, 0347b3e)
     - final database, GDS and the whole sign-off run under the release bars (SIGNOFF PASS)
     - +0.050 (func and bist, slow, signed off)
     - 0
     - +0.036 (fast, signed off)
     - 0
     - 0 router violations, 0 antenna nets, DRC and LVS clean
     - 2.13
     - 59.1% (placed cells with tree and repair buffers)
   * - `release_02 <release_02.rst>`_
     - rel3 (``make eco-release`` on a clean clone, release 1.1's patch, 2ee82b4 to 5bfb645)
     - final database, GDS and the whole sign-off run under the release bars (SIGNOFF PASS)
     - +0.121 (func and bist, slow, signed off)
     - 0
     - +0.050 (fast, signed off)
     - 0
     - 0 router violations, 0 antenna nets, DRC and LVS clean under the release bars (extra rules: rel3_decks timed out)
     - 2.13
     - 59.1% (placed cells with tree and repair buffers)
