=====================================================================
Global-route repair and the first route of the current RTL (route_08)
=====================================================================

Global-route repair
===================

The setup repair on the global route stopped runs r19 and r21 (record route_07). The resizer opens an incremental
round of the global router of its own whenever its parasitics come from the global route, and the flow had
wrapped each repair in a second round of its own. With the repairs moved outside the flow's rounds, as the
installed flow's global-route script runs them, run r22 (r21's tree) still stopped on the same net::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net net24682. The following pins are not covered: _202336_/B .
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place23815/X' and net 'net23814' at grid (853200, 1443600): found route to 4 pins, expected 5

The warnings begin in the first pass of the setup repair, once resized cells have moved their pins off the guides
of the CUGR route. On a FastRoute route of the same placement (run r24, no overflow, 101 s against CUGR's 12 s)
the repair met no such warning and ran through, but left the worst slack lower than it found it, because the
misses lie in the edge table's decision logic and not in wires:

.. list-table::
   :header-rows: 1

   * - Run
     - Router
     - Worst setup before repair (ns)
     - After setup repair (ns)
   * - r22
     - CUGR
     - -0.855
     - stopped (RSZ-0074)
   * - r24
     - FastRoute
     - -1.041
     - -1.088 in the resizer, -1.155 once the moved cells were routed again

The global-route stage now repairs slew, load and hold only, each outside the flow's own rounds, and setup is
repaired on the routed wires (commit 18c438b). Run r22 then ran through. The hold repair took 1,087 s and left
+0.110 ns at the slow corner and -0.003 ns at the fast corner (RSZ-0064), the antenna round found no net to mend,
and the worst setup slack at the end of the stage was -0.870 ns (total -224.7 ns) with no overflow. Whether the
CUGR restore or the nesting caused the stop in r21 was not separated further.

Edge-table decision path
========================

An RTL change on the branch ``edge-table-enables`` (commit 5748e47, not merged) takes the decision away from the
edge table's clock gates. The entry flags (valid, closing, linked, stale; 240 flops) run on the free clock with
their enables in the data path, the take and link gates of the fields open for the entry that a registration or
link of the cycle can pick, ahead of the decision, the queue-full evict lookup of the word's stripe is taken in
the head cycle before the word's decision, and the stripe and edge selects of the decision have copies of their
own. The bench passes 15 of 15 runs on it. Three variants were taken to global route (slow corner, ns):

.. list-table::
   :header-rows: 1

   * - Stage
     - r22 (main)
     - g1
     - g2
     - g3 (branch)
   * - Placement, after repair
     - -1.063
     - +0.286
     - +0.143
     - -0.136
   * - Tree, after repair
     - -1.438
     - -0.217
     - -2.259 (``tx_data[1]``)
     - -0.626
   * - Global route
     - -0.855
     - -1.121
     - -1.152
     - -0.946
   * - Global route, setup repair (a45856a's stage)
     - stopped
     - -0.011
     - +0.160
     - -0.172
   * - Global-route overflow
     - 0
     - 3
     - 3
     - 12
   * - Cells
     - 77,621
     - 78,424
     - 77,231
     - 77,030

On g3 no edge-table endpoint misses at global route (its worst +0.20 ns), and the worst endpoints move to the
dispatcher's lookup (``look_vertical_live``, -0.950 ns, a 0.4 pF net behind a size-1 inverter that repair_design
mends), a builder's ``stage3_record`` behind a hold buffer of the tree stage, and the histogram engine's request
registers of bank 5. The change is not merged because its global route overflows and because three mutants
survive on it that the current bench does not kill (a stripe select of the queue's dead bit stuck at 1, the
evict of the word's own tile at a frame close stuck at 0, and a link-edge bit of one entry stuck at 0): mutants
fall from 29 of 30 and 20 of 20 to 28 of 30 and 18 of 20. The cell count also moves by up to 1,500 between
equivalent spellings of the same RTL (g3 with the copy under another name gave 78,555), so the locked 78,000
lies inside synthesis's own spread. No equivalence check of the branch against main was run, and the entry
fields that it loads without a registration or link are argued unused, not proved.

First detailed route of the current RTL (run r25)
=================================================

Run r25 is the flow of commit 18c438b on the current RTL. Synthesis to the clock tree ran in a clean clone of
a45856a, whose stages up to the tree are the same files as 18c438b's (its global-route database equals run
r21's by checksum), and its global-route stage is r22's, whose input hash equals r25's. Detailed routing ran
at eight threads. The router's violations by iteration, and in the antenna rounds that follow it::

    [INFO DRT-0199]   Number of violations = 63716.      first pass, 0th iteration
    [INFO DRT-0199]   Number of violations = 4643.       3rd
    [INFO DRT-0199]   Number of violations = 601.        9th
    [INFO DRT-0199]   Number of violations = 141.        12th, after 11,546 s
    [INFO ANT-0002] Found 87 net violations.
    [INFO DRT-0199]   Number of violations = 147.        first antenna round, 12th iteration (2,288 s)
    [INFO ANT-0002] Found 8 net violations.
    [INFO DRT-0199]   Number of violations = 153.        second antenna round (1,420 s)
    [INFO ANT-0002] Found 3 net violations.

The router took 3 h 12 min for its first pass against 3,830 s for r12's smaller netlist, and it stopped
at its iteration limit with violations left, where r12's reached none. The 153 that remain after the second
antenna round are 96 shorts and 57 spacing violations, 148 of them on Metal2, and 139 lie in one strip about
60 um wide, at x = 2,270 to 2,330 um and y = 1,190 to 1,350 um (the router's report after the second antenna round). The strip lies in the middle of the core on the
line of the 100 um gap between the two columns of histogram banks, where the dispatcher's lookup and frame
registers sit and the vertical routes between the north and south halves of the core pass. The violating nets
are signal nets of the dispatcher (``lookup_row_hot``, ``frame_bits``), repair buffers and one clock leaf of the
histogram engine. Each antenna round reroutes every iteration at the same 153 violations, so each costs
about 20 minutes. A detailed route needs room in that strip (a partial placement blockage along the column gap,
or padding on the dispatcher's cells there) before it can end clean, and no such change was tried yet.

The repair, ECO and GDS stages and the sign-off run of r25 had not finished when this record was written, so no
routed timing of the current RTL is given here.
