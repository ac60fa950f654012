=====================================================================
Detailed route, GDS and the first whole sign-off run (route_02)
=====================================================================

Run r10 in build/flow_r10, the run of record route_01, continued from its fill stage with the detailed-route
script of 66cc35d (12 iterations, 8 threads), then ``make finish`` for the GDS. Its placement predates the spare
change of 08e15ff. The sign-off run read a copy of its final database whose tie nets were renamed (see below):
``signoff run signoff/gansu_roc.toml -D flow=build/flow_r10b -j 7``, configuration of a5f409f.

Detailed route
==============

::

    [INFO DRT-0199]   Number of violations = 58231.      (iteration 0)
    [INFO DRT-0199]   Number of violations = 19157.
    [INFO DRT-0199]   Number of violations = 16782.
    [INFO DRT-0199]   Number of violations = 789.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 4.          (iterations 8 to 11)
    [INFO DRT-0267] cpu time = 07:16:00, elapsed time = 00:56:58, memory = 6875.41 (MB), peak = 7767.02 (MB)
    [INFO ANT-0002] Found 82 net violations.

The four left are shorts on Metal4 between one net and the supply pins of the stripe 3 SRAM: a buffer drives
seven ``A_BIST_DIN`` pins on the SRAM's edge, and the router reached them through the macro's Metal4 supply
stripes. The GDS stage (seal ring, kit metal fill with ``-rd no_activ``, the own Activ and GatPoly fill) ran in
about 9 minutes.

Sign-off findings and what was done
===================================

The first attempt stopped at the netlist: tie nets carried their tie cell's name, which yosys cannot read back
(``Failed to detect width for identifier \sg13g2_tiehi_shared_303``). The copy build/flow_r10b renamed 1,983
such nets; the flow now names them apart (a5f409f). The whole run then took about 90 minutes, DRC most of it.

::

    PASS  lock, design, placement, size, structure, bench, coverage, equiv, parasitics, corners,
          constrained, exceptions, macros, gatesim, mutants
    FAIL  antenna      82 nets break an antenna rule (worst ratio 481 on Metal3)
    FAIL  crossings    reset/rst_n: rst_n to the SPI registers without a synchroniser
    ERROR power, ir    power.from_ns must be a time within the run's 351977 ns, or the name of a FIGURE
    FAIL  electrical   399 pins over the slew limit at the slow corner (worst 8.765 ns, at most 2.507),
                       124 over capacitance (worst 734 fF), clkbuf_0_core_spi_sck fanout 16 (at most 8)
    FAIL  grid         5746 supply pins on no net (the spare groups)
    FAIL  slack        setup func slow -6.913 ns (2449 endpoints); hold -0.063 to -0.078 ns at SRAM A_BM pins;
                       output hold at tx_data -1.058 ns (slow) to -0.689 ns (fast); scan_out[1] setup -0.531 ns
    FAIL  clocks       clock-pin slew 339.68 ps at the typical corner (at most 150), spare_197_1/CLK, 87 pins
    FAIL  sdc          port delays read against the clock pin: rx inputs [2.708, 6.208] ns for [1.0, 4.5]
    FAIL  lvs          1 short: the Metal4 short of the detailed route
    FAIL  routing      the four Metal4 shorts; 57 nets above Metal5 (the ports, at their bond pads)
    FAIL  rtl          27 registers differ, every difference through 28 RTL registers that synthesis merged
    drc                (density and pad decks read: 862 Pad.fR exit-length markers beside the bond pads,
                       71 windows under 25% on Metal2 to Metal5 and Metal2 at 35% globally)

Causes and fixes, each in the flow from the commit named:

- Slew and load (a5f409f and aa6c556): repair_design ran only on placement parasitics, which cross the SRAMs
  in a straight line. ``_179474_`` (nor4_1) above the stripe 2 SRAM drove a flop below it around the macro,
  8.8 ns of slew. repair_design now runs again on the global route.
- Fanout of the spi_sck root: its 65 sinks lie within about 100 um, under the buffer distance, so all 16
  branches hung on the root. Drivers over 8 loads now get a level of buffers in groups (aa6c556).
- tx output hold: tx_clk reaches its pin through the divider, its buffer and a rising pad output, 1.06 ns after
  the data at the slow corner. Four delay cells go in front of each data pad; setup at those pins had 6.2 ns.
- SDC: every port is at a pad, where the budgets are pin timing; the constraints counted from the mean register
  arrival. They now name the clock alone (54a8a34).
- Clock-pin slew: spare flops in empty rows hung on leaf wires of up to 350 um; registers over 0.1 ns at the
  slow corner after the tree get a buffer beside them (54a8a34).
- Grid: global_connect passes over dont_touch cells, so the spare groups now take their supplies with the hold
  lifted (a5f409f).
- Antennas: diode rounds on the routed wires (a5f409f). Hold at the SRAMs and setup on the routed wires: a repair
  stage on extracted parasitics after detailed routing (cfc34ea).
- Crossings: the plan resets the SPI domain with raw rst_n (it has no free-running clock), so an entry of scheme
  other gives the reason. power: the window names the bench's own figures. rtl: the merged registers are listed
  as moved.

Not fixed by these runs: the output budgets of the clk test and status pins, the Pad.fR exit lengths, and the
metal density over the SRAMs (see signoff/pending and the README).
