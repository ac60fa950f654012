=====================================
Cell count at RTL freeze (synth_02)
=====================================

The flow's synthesis stage on the frozen RTL of commit 08e6423 (``BM_ENTRIES`` = 16), run r10, counted by
``report_cell_counts`` at the floorplan, before the synthesis buffers are removed::

    kind            cells       area_um2
    sequential      16207       785361.2
    logic           61549       564294.7
    buffer          84648       729858.7
    tie                 2           14.5

Logic and sequential cells come to 77,756 (61,549 and 16,207), against 78,388 at the first synthesis (run
synth_01), 76,994 on the RTL of 8d50ed7 (run r3), and the plan's estimate of about 32,000. The reasons and the
choice of ``BM_ENTRIES`` are those of synth_01. The buffers are ABC's and are removed before placement, where
repair adds about 16,800 of its own (run place_07).
