====================================================
Clock tree and global route on the corner floorplan
====================================================

Runs r6 and r7, ``make -f flow/flow.mk FLOW_OUT=build/flow_rN -o build/flow_rN/5_place.odb
build/flow_rN/7_1_global_route.odb``. r6 (4 threads, 12 min) used the placement of run place_06 and the
clock and routing scripts of commit 67083c3. r7 (2 threads, 51 min from the floorplan) had a 300 um builder
channel, setup repair on every endpoint after the tree, and a setup repair with global-route parasitics after
hold repair.

Global route
============

Both routed with CUGR without layer adjustments and no overflow::

    Nets with overflow: 2940.
    Nets with overflow: 2514.
    Nets with overflow: 9.
    Total wire overflow:   0

The pairs of cluster SRAMs in the west corners leave a free column beside the stacks, and the slits between
the cluster rows and the stacks, where groute_01 and r2 overflowed, are gone.

Timing
======

.. list-table:: Slow-corner setup and fast-corner hold in func, both corners in one session (ns)
   :header-rows: 1

   * - Point
     - r6 setup
     - r7 setup
     - r7 TNS
     - r7 hold (fast)
   * - after the tree
     - -1.189
     - -1.355
     - -181.8
     - -0.356
   * - after setup and hold repair at the tree
     - -0.934
     - -1.238
     - -35.6
     - -0.058
   * - global route, after hold repair
     - -2.482
     - -2.023
     - -245.9
     - -0.215
   * - after setup repair on the routed wires (r7)
     -
     - -1.322
     - -101.5
     - -0.215
   * - after antenna repair
     - -2.482
     - -1.297
     - -104.8
     - -0.215

r6's worst paths at global route were weak cells on long wires left by a repair that stopped at its first
endpoint (a nor4_1 driving 0.199 pF into an SRAM's A_DIN took 3.9 ns). Setup repair on every endpoint
took 732 s after the tree and 626 s at global route on 2 threads. r7's worst group after the tree ran from a
builder's output count through the merge grant and the 48-way entry mux (24 levels, -1.238 ns), which the
merge change of the next commit removes.

Cells of r7 after global route: 62,177 logic, 16,184 sequential, 28,226 buffers (483,079 um2, of which the
clock tree's buf_16 cells take about 260,000 um2), 1,764 ties, 3,094 spare cells. The tree of r7 has 5,153
register sinks on ``core_clk_regs`` and 474 clock gates on ``core_clk``, which the tree builder treats as macros, with 2,151 hold
buffers.

Not done in these runs: one-corner reports, detailed routing of r7.
