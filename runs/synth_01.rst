==================================================
Cell count and the choice of BM_ENTRIES (synth_01)
==================================================

The first synthesis of the full RTL (commit 08a10a6, ``BM_ENTRIES`` = 16) was counted twice: by the flow's
synthesis stage, which maps with the delay-oriented ABC script, and by a plain Yosys run with the default ABC
script (``synth``, ``dfflibmap``, ``abc`` to the slow library), which was also run at 8 and 32 entries. Buffers and
ties are left out of every count.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``BM_ENTRIES``
     - Cells
     - Flops
   * - flow synthesis, commit 08a10a6
     - 16
     - 78,388
     - 15,731
   * - default ABC script, commit 08a10a6
     - 16
     - 67,118
     - 15,361
   * - default ABC script, commit 08a10a6
     - 8
     - 55,350
     - 13,310

The 32-entry run of the default script gave the same flop count as 16 and was not kept, because its copy of
``gansu_core`` was not checked to have taken the parameter. After the clustering core was reworked (commit
196b58a), the core alone synthesised with the default script to 45,102 cells at 8 entries, 52,399 at 16 and
66,608 at 32.

The specification's planned size is about 32,000 cells. The count nearest to it within 8 to 32 entries is at 8,
still 1.7 times the plan. At 8 entries the offered load of registering records at ``W_d`` gives an Erlang loss of
28%, and the share of crossing clusters that 8 entries sustain by the 1% bar is 2% (``model/budget.py``), far from
the design workload's quarter. ``BM_ENTRIES`` therefore stays at 16, and the cell count is carried as an open
item. Most of the excess over the plan is in the clustering core. The plan estimated the builders and
``hit_dispatch`` at about 5,750 flops together. The trackers, 32-deep age queues and edge table in
``hit_dispatch`` hold about 7,100, and the four builders' command queues, output buffers and read registers another
2,600.
