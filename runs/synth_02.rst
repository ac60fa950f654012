=====================================
Cell count at RTL freeze (synth_02)
=====================================

The flow's synthesis stage on the RTL of commit 8d50ed7 (``BM_ENTRIES`` = 16), run r3, counted by
``report_cell_counts`` at the floorplan, before the synthesis buffers are removed::

    kind            cells       area_um2
    sequential      16184       784234.5
    logic           60810       561916.1
    buffer          83862       761761.3
    tie                 2           14.5

Logic and sequential cells come to 76,994, against 78,388 at the first synthesis (run synth_01) and the plan's
estimate of about 32,000. The reasons and the choice of ``BM_ENTRIES`` are those of synth_01. The 83,862 buffers
are ABC's and are removed before placement, where repair adds about 16,800 of its own (run place_06).
