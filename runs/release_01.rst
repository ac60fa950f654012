===================
Release run (rel1)
===================

Run rel1 is ``make release`` on a clean clone with an empty build folder, 4 threads and 8 routing threads. It
started from 1f2dbf2 and was stopped by the ends of two working sessions, and each time it resumed at its first
unfinished stage. Its clone was moved on twice, to 4e5d511 during its routing stage and to 0347b3e after its ECO
stage. The commits between change only the ECO and final stages' scripts and documents, and every stage that
rel1 kept has inputs of the same content at 0347b3e, so the run is that commit's ``make release``. It ended with
every check of the sign-off command passed under the release bars::

    SIGNOFF PASS gansu_roc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures are at the slow corner in func unless stated.

Stages
======

rel1 follows x8 closely, since its stages up to the repair stage have the same content as x8's and the router
runs at the same thread count.

.. list-table:: Run rel1 against x8, slow corner, func (ns)
   :header-rows: 1

   * - Step
     - x8
     - rel1
   * - Global route, overflow 0
     - -0.013
     - -0.013
   * - Routed, extracted
     - -1.844
     - -1.838 (total -166.3)
   * - Repair stage's result, routed again and extracted
     - -1.044
     - -1.067 (total -152.6)
   * - ECO stage's result, routed and extracted
     - -0.057 (ECO of 70317ca)
     - -0.319 (ECO of 4e5d511)
   * - Final database, signed off
     - +0.052 (x8c), +0.056 (x8d)
     - +0.050

The ECO stage delayed 113 clock gates, held 5 nets whose fanout is over the limit only with their diodes,
strengthened 501 drivers (84 left in bins over 70 % of cell area) and buffered 40 nets with pins over their
limits. It left one endpoint failing::

    after the ECO, routed, slow corner: setup worst -0.319 ns, total -0.3 ns; hold worst -0.291 ns, total -0.89 ns

The path runs from an age-queue entry of stripe 2 behind its clock gate to ``head_due``. On it a ``nand4_1``
(``_226075_``) drives a 70 fF wire with 1.28 ns of slew and 1.23 ns of delay::

     1    0.070    1.279    1.234    6.585 v _226075_/Y (sg13g2_nand4_1)

The ECO had passed over it, since it lies in a bin whose cells cover more than 70 % of the area, and the final
stage's clock delay reaches only misses under 0.15 ns. Commit 6bb07bc makes the final stage strengthen drivers
over 0.6 ns of slew on paths that miss by more than 0.15 ns, in any bin, and 0347b3e drops the bin limit there
altogether, because bin use counted by cell origin exceeds 100 % where large cells meet (6bb07bc skipped the
same driver). The final stage then buffered that driver, delayed 17 registers' clocks, buffered 21 pins over their
slew or load limit and added 49 hold buffers. Its estimate with the new nets unextracted was -0.467 ns, because the
driver's old net keeps its extracted 70 fF, and the routed, extracted result is +0.050 ns.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func and bist, slow
     - +0.050 ns (``member_row_sum[0]`` to ``direct_row_q[573]`` in the boundary merge)
   * - Setup, typical and fast
     - +2.728 ns, +3.372 ns
   * - Setup, shift, slow
     - +35.805 ns
   * - Output setup, func and bist, slow
     - +0.216 ns (``bist_done``)
   * - Hold, every mode
     - +0.068 ns (slow), +0.036 ns (fast, an ``A_DIN`` pin of stripe 1's cluster SRAM)
   * - Clock-pin slew, typical
     - 147.76 ps at worst against 150 ps, 0 of 16,210 pins over
   * - Port skew, ``clk``
     - 0.183 ns against 0.5 ns
   * - Pin slew, load and fanout
     - 0 pins over in every mode and corner
   * - Static drop, VDD and VSS
     - 0.711 % (8.53 mV), 0.688 % (8.26 mV), against 1.6 %
   * - Power, workload
     - 83.94 mW (clock 32.92 mW, leakage 0.15 mW)
   * - Routing
     - 0 of 110,993 signal nets open, 0 violations, 0 shorts; 9.797 m of wire, 926,018 vias
   * - Antenna
     - 0 nets
   * - DRC
     - 591 KLayout rules and the density deck, 0 markers outside the black boxes (3,626 s)
   * - LVS
     - 25 of 25 items, 337,240 instances, 115,941 nets and 61 ports compared (3,430 s)
   * - Final netlist against RTL
     - 22 of 22 outputs, 16,044 of 16,068 register next states, 3,144 of 3,144 macro inputs proved; 0
       differences in 64 random runs of 20,000 cycles (3,862 s)
   * - Gate-level simulation
     - ten runs from four start states on the synthesized and final netlists (20 of 20)
   * - Mutants, coverage
     - 29 of 30 and 20 of 20; 99.33 % of lines, 98.63 % of branches
   * - Record
     - 23 of 23 figures within 2 % of runs/signoff.csv (then x8cr's)

The sign-off command notes what it left out. The drc check ran 591 rules and not the kit's extra rules, which it
leaves out for a design of over 10,000 cells under the release bars (x7_decks ran 863 outside them). The rtl check
rests 24 of its 51,106 compare points, registers of the boundary merge's slots, on random runs alone, and compares
with ``scan_en`` low, without the scan outputs. The power figure takes activity from a run without cell delays, so
glitch power is left out.

The project's own checks, the view read-back, the power modes and the pinout ran after the sign-off run in the
same ``make release``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``fourstate_rtl``
     - 0 unknown samples on the RTL
   * - ``scan_shift``
     - 4 chains of 7,625, 7,587, 681 and 65 flops
   * - ``spares_groups``
     - 252 groups, 2.08 % of cell area, farthest free row site 111 um
   * - ``decap_share``
     - 92.1 % of 2,066,112 um2 of filler space
   * - ``layers_signal``
     - 110,936 of 110,993 signal and clock nets wired, all on Metal1 to Metal5
   * - ``bist_final``
     - ``BIST_PASS`` 0xFFF, ``bist_fail`` 0, done after 51,260 cycles
   * - View read-back
     - GDS, LEF, Liberty and SPEF at three corners, SDC of three modes
   * - Power modes
     - memory BIST 82.72 mW, drop 0.692 % on VDD and 0.654 % on VSS; zero sweep after reset 73.44 mW,
       0.630 % and 0.593 %
   * - Pinout
     - doc/pinout.rst written from the database, the same as the committed file (73 pads)

.. figure:: release_01_layout.png

   rel1's final database, drawn by ``make build/flow/reports/final.png`` (flow/lib/picture.py).

runs/signoff.csv holds rel1's figures from the run rel1_record (``signoff run --record --only
bench,size,placement,routing,power,slack,exceptions,constrained`` on rel1's final database).
