======================================================
Timing ECO on the repaired database, stopped (route_05)
======================================================

Run r13 in build/flow_r13 took the repaired, routed database of r12f (record route_04) as the input of a new
timing ECO stage (``flow/gansu_roc/eco.tcl``), with the repair stage's output renamed 7_4_repair.odb and the
stages before it kept (``make FLOW_OUT=build/flow_r13 THREADS=4 ROUTE_THREADS=8 -o build/flow_r13/7_4_repair.odb
route``). The stage reads the SPEF of both corners, written by extract.tcl in a session of its own, and
strengthens each driver whose slew at the slow corner is over 0.6 ns on a path within 0.3 ns of failing, or over
1.5 ns on any path: a buffer or inverter takes a larger size, any other cell gets a buffer beside it. Hold is
repaired once more with the receive inputs at shift's minimum delay of 0 ns, and only the changed nets are
routed again.

What the stage did
==================

::

    repaired and routed, slow corner: setup worst -2.975 ns, total -1091.7 ns; hold worst -0.817 ns
    strengthen_drivers: 1059 drivers over 0.6 ns, 387 resized, 672 buffered
    after strengthening (new nets unextracted), slow corner: setup worst -2.665 ns, total -348.4 ns
    [INFO RSZ-0032] Inserted 43 hold buffers.
    max displacement          106.0 u
    nets routed again: 1428

The figures after strengthening read the new nets without parasitics, so they are optimistic; the worst hold
(-0.817 ns, the receive inputs in shift) agrees with sign-off's -0.81702 ns on the same database.

Why it was stopped
==================

Detailed routing did not converge::

    iteration   0      1     2     3    4    5    6    7    8    9
    violations  26777  5544  5136  1041 605  523  510  509  402  268

The repair stage of r12 had gone from 13,678 to 3 in five iterations. Here 442 of the 605 markers after
iteration 4 lay in one 100 um square at (1000, 1300) um, in the dispatcher's edge table, and 388 of the 605 were
shorts on Metal2, many against the VDD rail. The cells there already covered 50% to 90% of each 25 um bin before
the ECO, and the larger and new cells that legalization squeezed in among them left the router no tracks.
Iteration 9 ran for over 20 minutes on that square alone, so the run was stopped after 2 h 13 min.

Fix
===

The stage now leaves alone drivers in 25 um bins whose cells already cover more than 70% of the area, and
reports how many it left. Run r14 repeats the stage with that limit.

Not run
=======

No database was saved, so there is no GDS or sign-off run of r13.
