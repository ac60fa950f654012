=================================================================================
Delay cells out of the routed repair, a hold stage, and the next netlist (x5, x6)
=================================================================================

This record follows record route_10. Run x5 is run x4's database up to its detailed route, repaired again with
delay cells barred from the electrical and setup repairs on the routed wires. Run x5h is x5's final database
through the hold stage of commit 86306da. Run x6 is the next netlist and flow, from synthesis, on commit
86306da; it had not finished when this record was written. The decks of the sign-off drc and lvs checks ran on
x4's GDS.

Delay cells in the routed repair (run x5)
=========================================

The worst setup path of x4 (sign-off run x4r, -0.928 ns) ran from ``g_stripe[3].u_queue.full`` to an entry of
the edge table. Of its 8.6 ns, 1.80 ns were one ``sg13g2_dlygate4sd3_1`` (``fanout44889``) driving 274 fF with a
slew of 1.41 ns. The repair stage on the routed wires had put it there: with ``sg13g2_buf_1`` and
``sg13g2_buf_2`` barred there (``routed_dont_use``), ``repair_design`` took the delay cell as its smallest buffer,
30 times in x4, and the ECO's driver strengthening leaves delay cells alone.

Commit 4c92012 bars ``sg13g2_dlygate*`` in ``flow/gansu_roc/route_repair.tcl`` for ``repair_design`` and the setup
repair, and frees them again for the hold repair. Run x5 took x4's databases through ``7_3_route.odb`` (hard
links) and ran the repair and ECO stages of that commit at five threads (``ROUTE_THREADS=5``; x4 ran at 14).

.. list-table:: Each stage's own figures, slow corner, func (ns)
   :header-rows: 1

   * - Step
     - x4
     - x5
   * - Routed, extracted (``7_4_repair.log``)
     - -1.553 (total -152.2)
     - -1.553 (total -152.2)
   * - After ``repair_design`` and setup repair, routed again and extracted
     - -1.245 (total -157.3)
     - -0.453 (total -42.8)
   * - After the ECO's driver strengthening, new nets on estimates
     - -1.336 (total -212.1)
     - -0.716 (total -93.6)
   * - Final database, register to register (``reports/final_func_slow_depth.txt``)
     - -0.928
     - -0.085 (``u_merge.select_hot`` to ``u_merge.direct_col_q``)
   * - Final database, ``bist_done``
     - -0.614
     - -0.640
   * - Final database, hold, slow and fast
     - -0.133, -0.085
     - -0.134, -0.091

``repair_design`` made the same edits in both runs (5 cells resized, 36 buffers in 82 nets), with buffers
instead of delay cells in x5. The repair stage's detailed route ended with 0 violations, and its one antenna round
too. The ECO stage's log of x5 was later overwritten through a hard link by the hold stage of x5h; its figures
above were read before that.

Hold stage (run x5h)
====================

The ECO stage repairs hold before the nets that it has just buffered are routed, so it judges them on estimates,
and x4 kept -0.133 ns of hold at SRAM BIST inputs. Commit 86306da makes the ECO stage write ``7_5_eco.odb`` and
adds a hold stage (``flow/gansu_roc/hold.tcl``): on the ECO's wires extracted in a session of its own, it repairs
hold alone and routes the changed nets again; with no hold slack under the margin it passes the database on.
Run x5h is x5's final database taken as ``7_5_eco.odb`` (``make -o build/flow_x5h/7_5_eco.odb route finish``),
so its hold stage is that of 86306da on x5's ECO result.

The stage found 34 endpoints under the margin at the worst -0.134 ns (slow corner, ``A_BIST_REN`` of stripe 2's
SRAM), inserted 35 hold buffers and routed the changed nets to 0 violations after one antenna round. Its log
reports "nets routed again: 0", since the procedure that counts them destroys and counts only the wires of
changed nets, and the resizer had already removed those wires; the router routed the nets from their incremental
guides.

.. list-table:: x5's ECO result against x5h's final database (ns)
   :header-rows: 1

   * - Step
     - Setup, slow (total)
     - Hold, slow and fast
   * - ECO result, extracted (``7_5_eco``)
     - -0.085 (-0.5)
     - -0.134, -0.091
   * - Final database (``reports/final_*.summary``)
     - -0.085 (-0.5 at the registers, -1.114 with ``bist_done``)
     - +0.149, +0.050

The sign-off run x5hr (every check but the decks, on x5h's final database) and its open items:

.. list-table::
   :header-rows: 1

   * - Item
     - x4r (x4)
     - x5hr (x5h)
   * - Setup, func and bist, slow
     - -0.928 ns, 151 endpoints, TNS -65.1 ns
     - -0.085 ns, 14 endpoints, TNS -0.474 ns (``u_merge.select_hot[5]`` to ``u_merge.direct_col_q[7]``)
   * - Output setup, func and bist, slow
     - -0.991 ns (``bist_fail``), -0.614 ns (``bist_done``)
     - -0.640 ns (``bist_done``), ``bist_fail`` met
   * - Hold, every mode
     - -0.133 ns slow, -0.085 ns fast
     - met at every corner
   * - Pin slew (SRAM mask inputs)
     - 40 pins slow, 24 typical and fast
     - 41 pins slow, 24 typical and fast, worst 1.181 ns against 0.595 ns
   * - Clock-pin slew, typical
     - 297.4 ps at 9 pins
     - 297.4 ps at 9 pins
   * - Static drop, VDD and VSS
     - 0.686 %, 0.689 %
     - 0.69 % (8.24 mV), 0.69 % (8.26 mV)

The sign-off run was started from a checkout of 86306da, whose RTL (f3951e5) is not x5h's, so its RTL checks
(bench, coverage, mutants, four-state) judge the next RTL, and its rtl check compares x5h's netlist against RTL
that has one more register. The rtl check of x5h therefore ran again from a checkout of 4c92012, whose RTL is
x5h's (run x5h_rtl): it passes, with 16,006 of 16,030 registers' next states, 22 of 22 outputs and 3,144 of 3,144 macro inputs
proved equal and no difference in 64 random runs of 20,000 cycles, as on x4. The run x5hr ended SIGNOFF FAIL (23 passed; failed: rtl, slack; open: clocks,
electrical): its rtl check found 9,764 of 15,602 registers different against that RTL, and its slack check failed
on the open-item row of hold, under which nothing failed any more, which this commit removes. Power in the
workload run is 83.54 mW. The project's own checks (``make check-own``) and the
view read-back (``make handoff check-views``) pass on x5h. The view read-back first failed on the GDS check, which
looked for the kit's metal fill cells by name and did not know the flow's own (commit 5e770f8).

The next netlist and flow (run x6)
==================================

Commit 86306da carries four changes, each against a miss of x4r:

- RTL: the age queue's full bit of the word's stripe is registered in the head cycle before the word decision
  (``decide_full`` in ``rtl/hit_dispatch.sv``). A decision always follows a head cycle, in which a queue can pop
  but not push and the word's stripe holds, so the bit equals the queue's full flag at the decision. The bench
  (15 of 15), coverage (99.32% of lines, 98.62% of branches) and mutants (29 of 30, 20 of 20, the same survivor as
  before) pass on it (sign-off run x6_function).
- Pin registers (DR-19): ``bist_done`` and ``bist_fail`` registers become ``sg13g2_sdfrbpq_2`` and drive only their
  pads, on a dont_touch net; their scan successor or scan_out gate gets a buffer of its own beside them. In x4,
  placement repair had left ``bist_fail``'s ``sdfrbpq_1`` driving 243 fF, to its scan successor and to the pad's
  buffer 400 um away in the core (1.37 ns of clock to output). On x4's placement in a scratch session the change
  gave ``bist_done`` 0.55 ns of clock to output into the pad and +2.11 ns of slack with ideal clocks.
- Tie cells shared by pin position: ``share_tie_cells`` grouped loads by their instance's origin, so the 64 mask
  pins of an SRAM stood at one point, and one ``sg13g2_tiehi`` drove ``A_BIST_BM`` pins of histogram banks 0 and
  1, 900 um apart (x4: 1.19 ns of slew at ``A_BIST_BM[63]`` of bank 1 against 0.60 ns, 40 SRAM pins over their
  limit at the slow corner). Groups now span at most 40 um; x6 has 3,135 shared tie cells against x4's 1,699.
- ECO and hold stages: clock pins over the typical corner's 150 ps on the ECO's wires get a leaf buffer of their
  own (judged at the slow corner against 1.25 times the limit), and the hold stage above.

Run x6's stages (``build/flow_x6``), slow corner, func:

.. list-table:: Run x6 against x4 (ns)
   :header-rows: 1

   * - Step
     - x4
     - x6
   * - Placement, after repair
     - +0.180
     - -0.121 (``u_merge.row_step[1]``)
   * - Tree, after repair
     - -0.060
     - -0.189
   * - Global route, after sizing and antenna repair
     - +0.003 (total 0)
     - -0.425 (total -1.3), overflow 0

The edge table's paths left the top of the list: at global route every endpoint below zero lies in the boundary
merge (``row_step`` and ``lookup_row_q``, five endpoints), on one path from a builder's ``out_count`` through the
merge's grant, the edge-table lookup of the granted record's entry and the subtraction of its row (35 levels,
``reports/7_1_paths.txt``). The detailed route started by the flow's make before the gate of record route_10
(slack within about 0.2 ns) was read, and it was let run, since only those five endpoints missed it.

Its first pass (10 threads on 4 cores for the first minutes, then 9 cores) took 3,560 s and left 73 violations,
and four antenna rounds (77, 4, 2 and 2 antenna nets) ended with 192: 171 Metal4 shorts, 18 Metal4 spacing and 3
cut-spacing violations, all at the pin edge of histogram banks 4 and 5 (y = 722 to 725 um), on 10 nets of the
SRAMs' ``A_DIN`` pins against the macros' Metal4 ``VDD`` and ``VSS`` pins. Each such net reaches eight ``A_DIN``
pins a byte lane apart, since the histogram writes the same count into every lane and the mask picks one, and so
runs along the pin edge. x4 had five such shorts at one SRAM, which its repair stage cleared.

The repair stage (``7_4_repair.log``) started from -1.901 ns on the routed wires (x4 and x5: -1.553 ns), ended at
-0.573 ns (total -14.2 ns) on its own extracted wires, with hold at +0.150 and +0.044 ns, and its route left 20
violations, then 40 and 58 after two antenna rounds (14 and 1 antenna nets), all Metal4 shorts at the same SRAM
pin edges. The ECO stage found 2 clock pins over its slew bar and was running when this record was written. These
shorts keep x6 from a clean route. A driver for each byte lane beside its ``A_DIN`` pins, so that no net runs along
the pin edge, is the next change for x6's netlist.

Decks on x4's GDS
=================

``signoff run ... --only drc,lvs -j 6 --out build/signoff/x4_decks`` on x4's final GDS:

- lvs: PASS, 25 of 25 items, 2,747 s, with the kit's SRAMs, pads, bond pads and fillers as black boxes.
- drc: every deck ran to its end (front-end, wells, density, back-end and the six extra-rules decks). The
  sign-off command's own process was then killed by the kernel's OOM killer (10.8 GB resident, with two routing
  runs beside it), before it judged the decks and wrote its verdict, so the drc check has no result. The decks'
  own reports (``drc/*.lyrdb``) hold no marker except the back-end deck's 862 recommended Pad.fR exit-length
  markers beside the bond pads, as in r12f's and fill_drc's runs; the density deck's run (2,164 s) lists none,
  and the extra-rules deck ``extra0`` reports 0 errors for its maximum rule set (6,069 s).
