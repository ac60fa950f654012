==========================================================
Timing ECO with a crowding limit, and metal fill (route_06)
==========================================================

Timing ECO, run r14
===================

Run r14 in build/flow_r14 repeated the timing ECO of r13 (record route_05) on the same repaired database, with
drivers in 25 um bins whose cells cover more than 70% of the area left alone
(``make FLOW_OUT=build/flow_r14 THREADS=4 ROUTE_THREADS=8 -o build/flow_r14/7_4_repair.odb
build/flow_r14/final.odb``)::

    strengthen_drivers: 1059 drivers over 0.6 ns, 256 resized, 474 buffered, 329 left in bins over 70% of cell area
    after strengthening (new nets unextracted), slow corner: setup worst -2.665 ns, total -1012.1 ns
    [INFO RSZ-0032] Inserted 43 hold buffers.
    nets routed again: 1005
    detailed_route: 2870 s

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - r13, violations
     - 26,777
     - 5,544
     - 5,136
     - 1,041
     - 605
     - 523
     - 510
     - 509
   * - r14, violations
     - 17,119
     - 3,128
     - 2,580
     - 336
     - 137
     - 42
     - 42
     - 0

With the crowding limit the router finished, but the limit keeps most of the gain: the estimate's total negative
slack fell to -1,012 ns against -348 ns without it, since many of the drivers on the worst paths lie in the
dispatcher's crowded bins. Its first antenna round inserted 169 diodes and routed again, down to 2 violations after iteration 7
(6,904, 1,286, 1,186, 135, 89, 3, 2, 2); the run was still routing when this record was written, so there is
no saved database, GDS or sign-off of r14 yet.

The lasting remedy for the setup misses lies before routing: placement and its repair left size-1 drivers on
nets that the router later took round the SRAMs, in regions already too full for larger cells.

Metal fill
==========

The kit's metal fill keeps 1.5 to 2 um between its 1 um squares and left Metal2 at 32.8% of the die and 72
windows of 800 um on Metal2 to Metal5 under 25% (sign-off of r12f, record route_04). An own fill
(``flow/lib/metal_fill.py``) takes its place on Metal1 to Metal5: 1 um squares at 0.42 um from each other and
from every drawn shape, the smallest spacing that the kit's fill allows, with macros, pads and the seal ring
kept out. The five layers run side by side, about ten minutes each.

Metal2, the layer of the cells' pins and the short vertical routes, keeps too few gaps of 1.84 um for a square
with its spacing on both sides. It needs a fill shape that fits narrower gaps, or more of the die outside the
core filled, before it passes; that is not done.

The kit's density deck, run by hand on the GDS of r12f's database (``run_drc.py --density_only``), gave:

.. list-table::
   :header-rows: 1

   * - Fill
     - Markers
   * - kit's metal fill (sign-off of r12f)
     - M2.j (32.8%), 72 windows under 25% on Metal2 to Metal5
   * - kit's fill, then 1 um squares at 0.42 um in its gaps (r12g)
     - 21 windows, 20.0% to 24.9%, on Metal2 to Metal4
   * - own fill alone on Metal1 to Metal5 (r12h, the flow's fill now)
     - M2.j (28.2%), 8 windows on Metal2, 23.0% to 24.9%; Metal1 and Metal3 to Metal5 pass

The whole drc check of the sign-off has not run on a GDS with the new fill, so its spacing and enclosure rules
are not yet judged there.
