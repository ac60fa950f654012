==========================================================
Clock tree, global route and fill of the frozen design
==========================================================

Run r10 in build/flow_r10, commits 08e6423 (RTL) and 39376cb (settings) with the clock and routing scripts of
this commit, 8 threads: ``make -f flow/flow.mk FLOW_OUT=build/flow_r10 -o build/flow_r10/6_cts.odb
build/flow_r10/final.odb`` after the placement of run place_07.

Clock tree
==========

::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 474 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 5176 sinks.
    clock_tree_synthesis: 33 s
    after the tree, slow corner: setup worst -1.533 ns, total -565.1 ns; hold worst -0.669 ns
    repair_timing -setup: 785 s
    [INFO RSZ-0032] Inserted 2678 hold buffers.
    after repair, slow corner: setup worst -0.832 ns, total -98.6 ns; hold worst 0.024 ns
    after repair, fast corner: setup worst 3.429 ns, total 0.0 ns; hold worst 0.026 ns

The tree below its buf_16 root has 4,237 buf_8 and 1,193 buf_16 cells with the clock-gate inverters, 6,398
cells of 160,613 um2, against 6,393 cells of 252,062 um2 with buf_16 throughout (run r7). The 474 clock
gates are the tree builder's macro sinks, and the 24 SRAM clock pins hang on register leaves.

Global route
============

With adjustments of 0.3, 0.2 and 0.1 on Metal2 to Metal4, CUGR routed without overflow::

    Nets with overflow: 9101.
    Nets with overflow: 3295.
    Nets with overflow: 11.
    Total wire overflow:   0
    global route, slow corner: setup worst -2.913 ns, total -308.3 ns
    repair_timing -hold: 197 s
    after hold repair, fast corner: hold worst -0.060 ns, total -0.06 ns
    [INFO ANT-0002] Found 0 net violations.

Setup repair at global route failed twice and is left out. Inside incremental routing it stopped on a net
whose guide the hold repair had lost::

    [WARNING EST-0026] Missing route to pin hold43134/A in net _116762_.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Outside it, on the plain global-route parasitics, repair_timing ended in a segmentation fault in
``rsz::RepairSetup::repairSetup``. The -2.913 ns at global route is the in-session estimate after the tree's
repair (-0.832 ns with placement parasitics); extraction after detailed routing gives the real figure.

Fill
====

Decap and fill cells go in before detailed routing, in one call with the widest first::

    [INFO DPL-0001] Placed 219154 filler instances.
    filler space: 2173619 um2, decap 2035290 um2 (93.6%), plain fill 138328 um2

Detailed routing
================

Earlier detailed routes, of runs on older floorplans and RTL with no layer adjustments, left 97,702
violations after iteration 0 and 50,073 after iteration 1 on 8 threads (36 and 25 minutes), nearly all shorts
and spacing on Metal2; run r6 on 4 threads left 92,208 after iteration 0 in 55 minutes. Global routing filled
Metal2 to its last track there, so r10 routes globally with the adjustments above. Its detailed route was
started at 02:45 with at most 12 iterations; its outcome is not part of this record.

Not run: one-corner timing reports after the tree, GDS, and the sign-off run.
