Global route of the clock-tree database (7_1_global_route)
==========================================================

The scripts of this run are in the commit after 39629ae that adds the clock-tree and routing stages.

Run: ``taskset -c 12-14 make -f flow/flow.mk -o build/flow/5_place.odb -o build/flow/6_cts.odb
build/flow/7_1_global_route.odb`` (4 threads, 9 min 10 s, of which hold repair 233 s and antenna repair
99 s). The stage failed by design: the guide has overflow, so detailed routing was not started, and the
database is kept as ``7_1_global_route_overflow.odb``.

Cause
-----

The first run, FastRoute with the adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, gave no
log line in 24 minutes (openroad writes its -log file only at the end) and was stopped. Probes of
5 congestion iterations on the same database, one thread each, then showed where the overflow lies::

  Metal4   1325527   262469   19.80%   1 / 3 / 6631
  Total    4708936  1110790   23.59%   8 / 6 / 8192      (adjustments 0.65, 0.5, 0.15)

6,659 of the 7,240 congested gcells had a capacity of 0 and lay inside an SRAM. Only Metal2 and
Metal4 run north to south, the SRAMs block both, and Metal5 runs east to west, so a net can cross an
SRAM row only in the 40 um gap between two cluster SRAMs, the 100 um gap between the histogram
columns, or the 20 um slits where the cluster rows meet the histogram stacks (x 1446 to 1603 um).
Utilization is only 24%; the supply through those gaps is what runs out.

Fix
---

Every vertical adjustment was taken off (Metal1 keeps 0.9), CUGR replaced FastRoute, and scan_en,
which under case analysis reached 15,537 scan flops from its pad unbuffered, is buffered before
routing (2,779 buffers in 4 nets). Hold is repaired again on the routed wires, then antennas.

=================================================  ===============  ============
probe (5 iterations or CUGR)                        total overflow   run time
=================================================  ===============  ============
FastRoute, 0.65 / 0.5 / 0.15                        8,192            80 s
FastRoute, 0.3 / 0.3 / 0.05                         3,355            80 s
FastRoute, no adjustment                            1,077            80 s
FastRoute, no adjustment, after repair_design       1,124            80 s
CUGR, 0.65 / 0.5 / 0.15                             790              9 s
CUGR, 0.3 / 0.3 / 0.05                              60               9 s
CUGR, no adjustment                                 7                9 s
CUGR, no adjustment, after repair_design            4                8 s
CUGR in the stage (tx_clk rework, see 6_cts)        7                9 s
=================================================  ===============  ============

CUGR names its bottleneck at Metal4 gcell (192, 272), about (1382, 1958) um, where the north cluster
row meets histogram stack A. FastRoute with no adjustment was still in its eleventh of 50 congestion
iterations after 15 minutes and was stopped.

Other figures of the stage run
------------------------------

==================================================  ===================
antenna violations before repair                    437
diodes inserted                                     307 and more, 5 rounds
antenna violations after repair (check_antennas)    0 nets, 0 pins
hold, fast corner, after hold repair                -0.749 ns (scan inputs of u_hist.bank_data)
setup, slow corner, after antenna repair            -7.184 ns
==================================================  ===================

Incremental routing after hold repair warned that it could not restore the guides of some nets
(GRT-0304, for example u_hist.bank_data[202]), so incremental steps on a CUGR guide need checking.

Not done: detailed routing, decap and fill, and everything after them. Zero overflow needs more
vertical supply through the SRAM rows: a wider gap between the cluster SRAMs and between the cluster
rows and the histogram stacks, or the corner logic moved so that fewer nets cross. That is a change to
the floorplan and placement.
