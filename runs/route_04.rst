==================================================================
Whole sign-off run on the repaired, routed database (route_04)
==================================================================

Run r12f is the result of r12's repair stage (record route_03), build/flow_r12/final.odb, with the 72 net names
that a buffer shared changed in a copy, as the flow has named them since commit 8de4789, and the DEF and GDS
written from that copy by the flow's rules (``make FLOW_OUT=build/flow_r12f -o build/flow_r12f/final.odb
-o build/flow_r12f/final.def build/flow_r12f/final.gds``). The whole sign-off ran on it alone on the machine,
configuration and constraints of commit a3cbd87 except one trial change to the shift constraints, which the
sdc check refused and which was taken back (see Shift hold):

``signoff run signoff/gansu_roc.toml -D flow=build/flow_r12f -j 10 --out build/signoff/r12f_full``

It took 2 h 10 min, 1 h 57 min of it in the decks. A second run read the same database with the committed
constraints for the checks that they touch, with ``--only sdc,slack,clocks,electrical --record``
(build/signoff/r12f_timing).

Verdicts
========

::

    PASS  lock, design, bench, placement, size, structure, antenna, crossings, equiv, coverage, parasitics,
          corners, grid, gatesim, exceptions, constrained, power, mutants
    PASS  power        80.89 mW on the run test=workload, func, typ_1p20V_25C (clock 32.94 mW)
    PASS  ir           drop/VDD 0.678 % (at most 1.6), drop/VSS 0.638 %, fed at the 5 supply pads of each rail
    PASS  lvs          331980 instances, 114175 nets and 61 ports compared; 0 opens, 0 shorts
    PASS  macros       every item; routing every item but top_layer
    OPEN  electrical   slew 93 pins at slow (worst place31188/A 5.359 ns), 11 at typ, 7 at fast
                       (A_BIST_BM 0.644 ns, at most 0.38); load 71 pins at slow (worst 719.7 fF), 36 at typ, 9 at fast
    FAIL  slack        setup func and bist slow -2.975 ns (2,500 endpoints, TNS -1,087 ns);
                       output_setup -2.6086 ns at scan_out[1] (4 endpoints); hold met in func and bist
    OPEN  clocks       port_skew clk 0.598 ns at bank_data[63]; clock-pin slew 239.5 ps at 14 pins (typ)
    OPEN  routing      top_layer: 57 port nets on TopMetal2 at their bond pads
    OPEN  rtl          27 of 16,011 registers' next states differ, through 28 merged registers
    OPEN  drc          M2.j global Metal2 32.8 % (at least 35); M2Fil.h 18, M3Fil.h 19, M4Fil.h 17 and M5Fil.h 18
                       windows of 800 um under 25 %, from 12.9 % to 24.9 %
    OPEN  record       runs/signoff.csv had no row

The rows that the first pending list held for checks that had not run before (frozen, rebuilt, levels, faults,
goals, macros, ir, lvs) failed as stale: those checks pass or have nothing to judge, and the rows were removed.

Against the routed database before the repair stage (record route_03)
=======================================================================

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair (r12s)
     - After repair (r12f)
   * - Setup, func, slow
     - -3.645 ns, 2,424 endpoints, TNS -2,005 ns
     - -2.975 ns, 2,500 endpoints, TNS -1,087 ns
   * - Hold, func, slow and fast
     - -0.130 ns, -0.036 ns
     - +0.044 ns (worst of all corners)
   * - Slew misses, slow
     - 203 pins, worst 5.29 ns
     - 93 pins, worst 5.36 ns
   * - Clock-pin slew misses, typ
     - 11 pins, 251 ps
     - 14 pins, 239.5 ps
   * - Port skew, clk
     - 0.607 ns
     - 0.598 ns

Cause of the setup misses
=========================

The worst path runs from ``cur_vertical_row_hot[4]`` in the dispatcher to ``look_vertical_live``. Of its
10.5 ns of data path, 4.4 ns are in three fanout buffers of size 1 that drive 173, 139 and 316 fF::

     8  172.8943    1.0896    0.8508    6.2909 ^ fanout47856/X (sg13g2_buf_1)
     8  138.9644    0.8786    0.9668    7.2577 ^ fanout47855/X (sg13g2_buf_1)
     8  315.5611    1.9852    1.5122    9.2485 ^ fanout47843/X (sg13g2_buf_1)

In the stripe 0 builder's record path an o21ai_1 drives a net that detailed routing took round an SRAM: its
two loads stand 250 um away, and the net carries 361 fF of wire::

     2  361.0265    5.3448    4.0547    9.6064 ^ _175155_/Y (sg13g2_o21ai_1)

Buffers account for 46% of the data-path delay on the 558 worst paths (buf_1 14.5%, buf_2 16.0%). A trial
repair on the signed-off parasitics, with the DR-19 outputs left out, moved the worst slack from -2.975 to
-2.104 ns in 120 passes and then stopped improving: the resizer could not buffer the long nets (RSZ-0075,
makeBufferedNet failed). The next step is to strengthen these drivers directly, by size or by a buffer beside
them, on the routed database.

Shift hold
==========

The first run read shift constraints that gave the receive inputs the link's own budgets (1.0 to 4.5 ns) in
shift. The sdc check refused them: in shift every input takes the test budget, at most 0 ns minimum and at
least 10 ns maximum. With the committed constraints (minimum 0 ns) the receive inputs miss hold in shift, since
the flow's hold repair used func's 1.0 ns. Repairing hold against a minimum input delay of 0 ns on those
inputs covers both modes.

Own checks
==========

``make -f scripts/checks.mk check-own FLOW_OUT=build/flow_r12f CHECK_OUT=build/checks_r12f``::

    PASS fourstate_rtl: 0 unknown samples (RTL, 66 s)
    PASS scan_shift: 4 chains (clk 7497, clk 7490, rx_clk 681, spi_sck 65) on build/flow_r12f/final.odb, 123 s
    PASS spares_groups: 252 groups, 2.16% of cell area, farthest free row site 111 um away
    PASS decap_share: 93.5% of 2149052 um2 of filler space, 165784 decap and 51794 fill cells
    FAIL bist_final: BIST_PASS fff, bist_fail 0, done after 51259 cycles (206 s)

The BIST check fails on its first SPI read after reset, which returned 0000 for the ID register, as on r10's
netlist; the BIST result itself is right.

Not run or not judged
=====================

The record check had no row to compare against; the second run wrote it for the checks that it ran. No
[[fault]], hardened block or [frozen] table is configured, so faults, levels and frozen have nothing to judge.
