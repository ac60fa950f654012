===============================================================================
Clock-gate delay, diode-counted fanout, pin limits and late registers (x7e, x8)
===============================================================================

This record follows record route_12. Run x8 is the netlist of RTL 06a4c2a from synthesis on the flow of commit
afd1fa5, whose stages up to the repair stage have the same content on main. Its ECO stage ran on the flow of
70317ca, which adds the clock-gate delay. Run x7e is x7's database up to the repair stage (hard links), with that
ECO and final stage. Runs x8b and x8c are x8's databases through the repair and ECO stages with the ECO or final
stages of this record's commits. Figures are at the slow corner in func unless stated.

Routing and repair stages of x8
===============================

x8's routing stage was stopped twice, once for memory while the decks of x7 ran, and restarted from its kept first
pass (``ROUTE_FROM_FIRST=1``). Its antenna rounds left 4 and 2 of 64 nets and stopped there. The route kept three
copies of one Metal2 short of ``VSS`` at (1064.5, 1277.5) um, outside every SRAM. The repair stage's route cleared
it, and its rounds left 4 and then 0 of 9 antenna nets.

.. list-table:: Run x8 against x7, slow corner, func (ns)
   :header-rows: 1

   * - Step
     - x7
     - x8
   * - Placement, after repair
     - -0.121
     - +0.109
   * - Tree, after repair
     - -0.189
     - -0.039
   * - Global route, overflow 0
     - -0.441
     - -0.013 (``g_stripe[2].u_queue.head_due``)
   * - Routed, extracted (``7_4_repair.log``)
     - -2.618 (total -124.6)
     - -1.844 (total -166.3); hold -1.044
   * - Repair stage's result, routed again and extracted (``7_5_eco.log``)
     - -0.792 (total -32.9)
     - -1.044 (total -135.0)

The repair stage's worst on x8 runs from the edge table's ``link_select_q[11]`` to ``stale_q[0]`` of tracker row
15 in stripe 1 (-1.044 ns), through a ``nand4_1`` that drives 113 fF with a slew of 2.0 ns (1.76 ns) and an
``o21ai_1`` of 1.07 ns, the size-1 drivers of long wires that the ECO's strengthening is for.

The ECO's clock-gate delay (x7e and x8)
=======================================

Commit 0101314 (``delay_late_gates`` in ``flow/gansu_roc/eco.tcl``) puts a ``sg13g2_buf_4`` ahead of the clock
pin of every clock gate whose enable slack is under 0.05 ns while each register behind it launches with more
than 0.5 ns. The ECO judges this on the repair stage's extracted wires, before its strengthening, when many
enables still miss: it delayed 63 gates on x7e and 110 on x8. On both, no tracker gate enable stays among the
misses after the ECO.

.. list-table:: ECO stage, slow corner, func (ns)
   :header-rows: 1

   * - Step
     - x7 (flow 041bb91)
     - x7e (flow 70317ca)
     - x8 (flow 70317ca)
   * - Clock leaves shortened, gates delayed
     - 20, none
     - 20, 63
     - 51, 110
   * - ``repair_design``: slew, fanout and load misses found; buffers
     - not run
     - 24, 5, 43; 8 buffers in 68 nets
     - 28, 4, 56; 6 buffers in 85 nets
   * - Drivers strengthened (resized, buffered, left in crowded bins)
     - 631 (95, 474, 62)
     - 622 (94, 468, 60)
     - 581 (83, 414, 84)
   * - ECO result, routed and extracted (``final.log``)
     - -0.045 (total -0.1)
     - -0.357 (total -24.5)
     - -0.057 (total -0.1); hold -0.207 slow, -0.212 fast

x7e's misses are all in the boundary merge of x7's RTL (``out_row_sum``, ``direct_col_q``), which met on x7. The
worst runs from ``select_hot[34]`` through ``fanout45960``, a ``sg13g2_buf_4`` that the ECO's ``repair_design``
inserted for a fanout miss (0.38 ns), and on through the ``nor4_1`` of x7. OpenROAD counts antenna diodes as
fanout and the sign-off command does not: in x7r every net passed its fanout limit of 8 (``wire45684/X`` drives 4
cells), while ``repair_design`` saw five nets over it with their diodes. Nor did ``repair_design`` mend any of
x7's routed slew misses on x7e (``A_DIN[15]`` of stripe 1 stayed at 1.09 ns against 0.60 ns): in the ECO no wire
estimate is made, so it judges the routed nets by wire-load models (EST-0027), not by their extracted wires.

x8's one miss after the ECO is ``head_due`` of stripe 2's age queue (-0.057 ns), the global route's worst as well.
Its path starts at a queue entry behind a clock gate whose ``sg13g2_slgcp_1`` drives 0.24 pF to its subtree with
a slew of 1.5 ns (1.18 ns), so the entry launches at 4.57 ns while ``head_due`` captures at 2.36 ns. The boundary
merge's ``direct_row_q`` paths follow at 0.00 to +0.06 ns.

Fixes
=====

- a8cf1e3: in the ECO's ``repair_design``, nets over the fanout limit only with their diodes are held with
  ``setDoNotTouch`` (5 nets on x7e's input, 4 on x8's).
- 89660eb: after the strengthening, every net with a pin over its slew or load limit in the ECO's own check
  (``report_check_types`` on the extracted wires) gets a buffer at its driver, or at the pin for a macro output,
  sized from the driver's slew (at least ``sg13g2_buf_4``). On x8's repair-stage database it found 81 nets, and
  after the strengthening on x8b 40.
- e1f9a4b: the final stage gives every register whose data input misses setup by under 0.15 ns, and whose
  outputs launch with more than 0.5 ns, a ``sg13g2_buf_4`` ahead of its clock pin before the hold repair. On
  x8's ECO database, in a trial session, it chose 15 registers (``head_due`` and 14 of the merge's
  ``direct_row_q``), and setup went from -0.057 to +0.055 ns with the new nets unextracted.

Final stage of e1f9a4b on x8's ECO result (run x8c)
===================================================

x8c took x8's databases through the ECO stage (hard links) and ran the final stage of e1f9a4b. It delayed the
clock of the same 15 registers, repaired hold with 44 buffers, moved no guide, and its route needed one antenna
round (1 net, 1,335 s and 1,403 s):

.. list-table:: Final database of x8c (``reports/final_*.summary``), ns
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - func
     - +0.052 (total 0)
     - +0.053
     - +3.372
     - +0.045
   * - bist
     - +0.052 (total 0)
     - +0.053
     - +3.372
     - +0.045
   * - shift
     - +31.970
     - +0.053
     - +36.582
     - +0.045

x8c has the ECO of 70317ca, without a8cf1e3 and 89660eb, so its pin slews stay as the repair stage left them:
the flow's own report lists 24 SRAM input pins over 0.60 ns at the slow corner (worst ``A_WEN`` of stripe 2's
cluster SRAM at 0.94 ns) and 6 SRAM outputs and 2 register outputs over their load limits.

Sign-off run x8cr
=================

``signoff run signoff/gansu_roc.toml -D flow=build/flow_x8c -j 10 --record`` with every check but the drc and lvs
decks, from a checkout of e1f9a4b, whose RTL is x8c's (06a4c2a), with an empty open-item list. It took 3,061 s
beside two layout runs and ended::

    SIGNOFF FAIL gansu_roc (not signed off): 26 passed; failed: electrical; not applicable: frozen, rebuilt,
    levels, faults, record; not run: drc, lvs

.. list-table::
   :header-rows: 1

   * - Item
     - x7r (x7)
     - x8cr (x8c)
   * - Setup, func and bist, slow
     - -0.045 ns, 4 endpoints
     - +0.052 ns (``member_row_sum[0]`` to ``direct_row_q[55]``)
   * - Output setup, func and bist, slow
     - +0.310 ns (``bist_fail``)
     - +0.103 ns (``bist_done``)
   * - Hold, every mode
     - +0.050 ns at worst (fast)
     - +0.045 ns at worst (fast)
   * - Clock-pin slew, typical
     - met
     - 147.78 ps at worst against 150 ps
   * - Pin slew, slow
     - 22 pins
     - 24 pins (worst ``A_WEN`` of stripe 2's SRAM, 0.938 ns against 0.595 ns)
   * - Pin load, slow
     - 4 pins
     - 8 pins (worst ``bank_data[479]``, 362.8 fF against 300 fF)
   * - Static drop, VDD and VSS
     - 0.66 %, 0.68 %
     - 0.711 % (8.53 mV), 0.688 %
   * - Power, workload
     - 82.94 mW
     - 83.92 mW
   * - Coverage, lines and branches
     - 99.32 %, 98.62 %
     - 99.33 %, 98.63 %
   * - Mutants
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The rtl, equiv, gatesim (20 of 20), routing, antenna, macros, grid and goals checks pass, and so do the project's
own checks on x8c's final database (``make check-own``): the four-state run on RTL, scan shift through 7,625, 7,587,
681 and 65 flops, 252 spare groups at 2.08 % of the cell area, decap at 92.1 % of the filler space, every signal
net on Metal1 to Metal5, and BIST of all twelve SRAMs on the final netlist.

Runs x8b and x8d
================

Run x8b took x8's databases through the repair stage and ran the ECO and final stages of e1f9a4b. Its ECO held 4
nets whose fanout is over the limit only with their diodes, buffered 40 nets with pins over their limits on the
repair stage's wires, and came to -0.059 ns; its final stage delayed the same 15 registers' clocks and ended at
+0.052 ns, hold +0.051 ns at the fast corner. Its sign-off run x8br (every check but the decks, no open-item
rows) ended SIGNOFF FAIL, 26 passed, failed electrical only: load over the limit at 2 pins (``A_DOUT[45]`` of
stripe 1's SRAM, 66.27 fF against 64 fF), slew at 20 pins at the slow corner, worst ``A_DIN[20]`` of stripe 2's
cluster SRAM at 0.959 ns against 0.595 ns. Those SRAM inputs were within their limit on the wires that the ECO
judged, and its own route moved them over it: ``A_WEN`` of that SRAM hangs off ``place30259``, an
``sg13g2_buf_2`` whose output slew is 0.68 ns, at the end of a long wire.

Commit 9a1a9e5 judges the pin limits again in the final stage, on the ECO's extracted wires: an input over its
slew limit gets a ``sg13g2_buf_4`` beside it (``insert_buffer -load_pins``), and an output over its slew or load
limit a ``sg13g2_buf_8`` at its pin for the whole net. Run x8d took x8b through its ECO stage and ran that final
stage. It buffered 22 pins besides the 15 delayed registers and 46 hold buffers, and its route needed one antenna
round. The flow's own report of x8d's final database lists no slew or load miss outside the pad pins at the slow
corner, with setup +0.056 ns in func and bist and hold +0.063 ns (slow) and +0.042 ns (fast).

.. figure:: route_13_layout.png

   x8d's final database, drawn by ``make build/flow_x8d/reports/final.png`` (flow/lib/picture.py).

Sign-off run x8dr
=================

``signoff run signoff/gansu_roc.toml -D flow=build/flow_x8d -j 10`` with every check but the drc and lvs decks
and the record check, from a checkout of 9a1a9e5, whose RTL is x8d's (06a4c2a), with an empty open-item list. It
took 2,751 s beside the release run's ECO stage and ended::

    SIGNOFF PARTIAL gansu_roc: 27 passed; not applicable: frozen, rebuilt, levels, faults; not run: drc, lvs,
    record

.. list-table::
   :header-rows: 1

   * - Item
     - x8br (x8b)
     - x8dr (x8d)
   * - Setup, func and bist, slow
     - +0.052 ns
     - +0.056 ns (``member_row_sum[0]`` to ``direct_row_q[55]``)
   * - Output setup, func and bist, slow
     - +0.101 ns (``bist_done``)
     - +0.101 ns (``bist_done``)
   * - Hold, every mode
     - +0.051 ns at worst (fast)
     - +0.042 ns at worst (fast, an ``A_DIN`` pin of stripe 1's cluster SRAM)
   * - Clock-pin slew, typical
     - 147.78 ps at worst
     - 147.10 ps at worst against 150 ps, 0 of 16,210 pins over
   * - Pin slew, slow
     - 20 pins (worst ``A_DIN[20]`` of stripe 2's SRAM, 0.959 ns)
     - 0 pins
   * - Pin load, slow
     - 2 pins (``A_DOUT[45]`` of stripe 1's SRAM, 66.27 fF)
     - 0 pins
   * - Static drop, VDD and VSS
     - 0.711 %, 0.688 %
     - 0.711 % (8.53 mV), 0.688 % (8.26 mV)
   * - Power, workload
     - 83.92 mW
     - 83.91 mW

The worst slew left at the fast corner is 0.315 ns at ``A_DIN[39]`` of stripe 0's SRAM against 0.38 ns, and the
worst SRAM output load 48.96 fF against 64 fF. The rtl check (2,750 s), equiv, gatesim, routing (0 of 110,974
nets open, 0 violations), antenna, macros, grid, coverage, mutants and goals pass. x8dr was not run with
``--record``, so runs/signoff.csv still holds x8cr's figures.

Not done
========

- The drc and lvs decks, the view read-back (``make handoff check-views``) and the power modes on x8d, and x8d's
  figures in runs/signoff.csv. The release run rel1 (record release_01) ran all of them on its own database.
