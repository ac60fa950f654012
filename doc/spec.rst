=======================
Gansu-ROC specification
=======================

Design
======

Gansu-ROC counts electrons for one 128 x 128-pixel sensor tile of a hybrid-pixel 4D-STEM camera. The pixel chip
sends time-stamped hits over a 16-bit link. Gansu-ROC groups neighbouring coincident hits into clusters, finds each
cluster's entry pixel and electron count, and adds the count to a frame histogram. Two histogram buffers alternate.
One accumulates the current frame while the other streams out on the output link. The chip is built flat in IHP
SG13G2 with its pad ring, as the level ``gansu_roc`` with the core module ``gansu_core``, and runs at 120 MHz.

The ports, link formats and counters are given in the Gansu-ROC interface document, whose SPI and register
sections are also included here. This document gives the function behind them, the budgets and the physical design.

.. code-block:: text

   rx pads -> link_rx -> async_fifo -> hit_dispatch -> cluster_builder x4 (256x48 each)
                                            |                  |
                                            +--> boundary_merge (3 edges x BM_ENTRIES)
                                                               |
                         centroid_pileup <- close streams -----+
                                |
                         hist_engine -> hist_bank x8 (512x64 each, buffers A and B)
                                |
                         out_framer -> tx pads
   spi_slave <-> reg_file              mbist_ctrl -> BIST ports of all 12 SRAMs

.. list-table:: Units
   :header-rows: 1
   :widths: 18 10 72

   * - Unit
     - Clock
     - Function
   * - ``link_rx``
     - rx_clk
     - Pad capture registers, beat pairing, marker detection, FIFO write.
   * - ``async_fifo``
     - rx_clk, clk
     - 16 words of 33 bits (a marker flag and the word), Gray pointers through ``sync_2ff``.
   * - ``hit_dispatch``
     - clk
     - Decodes stripe, tile and offsets, and makes every open, join, close, link and merge decision in arrival
       order from state held in flops.
   * - ``cluster_builder`` x4
     - clk
     - Tracker (open bit, frame bit and stale count per tile, entry link per edge tile, age queue) kept in step
       with ``hit_dispatch``. Accumulator with read-add-write and forwarding on its 256x48 SRAM, and close reads.
   * - ``boundary_merge``
     - clk
     - ``BM_ENTRIES`` entries per stripe edge (16, accepted range 8 to 32) that join the two sides of a cluster
       that crosses the edge.
   * - ``centroid_pileup``
     - clk
     - Entry pixel by restoring division, electron count 1 to 4 against ``E_SINGLE``.
   * - ``hist_engine``
     - clk
     - Routes each count to its bank, swaps buffers at frame markers, sequences readout, and runs the zero sweep.
   * - ``hist_bank`` x8
     - clk
     - Read-modify-write of one 512x64 SRAM with bit mask and forwarding, read-and-clear for readout.
   * - ``out_framer``
     - clk
     - 64-bit words to 16-bit beats, ``tx_clk`` divider, output registers on the ``tx_clk`` phase.
   * - ``spi_slave``
     - spi_sck
     - Bit counter and shift register, request toggles and held words towards ``reg_file``.
   * - ``reg_file``
     - clk
     - Control and status registers and counters.
   * - ``mbist_ctrl``
     - clk
     - March C- on one SRAM at a time through the SRAM BIST ports, with a comparator in each SRAM wrapper.

The derived figures of this document (workload, floorplan, power and timing budgets) are printed by
``model/budget.py``.

SRAMs, clock gates and synchronizers are used only through the wrappers ``sram_cluster``, ``sram_hist``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``. The SRAM input ``A_DLY`` is tied to 1.

Clustering
==========

Times in this section are core cycles, counted when ``hit_dispatch`` takes the word from the FIFO. The window ``W``
(``WINDOW``, 16 to 1023 cycles) and the edge tolerance ``T_JOIN`` (in pixel-chip time-stamp ticks) are registers.
``W`` is changed only while no record is open. A change at another time is applied to the open records too. They
still close in opening order, one per builder in each two-cycle slot of ``hit_dispatch`` (Decisions).

Geometry
--------

The sensor is cut into four stripes of 32 columns, one per builder. A hit at ``row``, ``col`` lies in stripe
``s = col >> 5`` at local column ``lc = col & 31``. Tiles are 4 x 4 pixels, so a builder holds 32 x 8 tiles, with
tile row ``tr = row >> 2``, tile column ``tc = lc >> 2`` and record address ``{tr, tc}`` (8 bits). The pixel's place
in its tile is ``pr = row & 3``, ``pc = lc & 3``.

A record's reference point is its tile origin less two pixels, at row ``4*tr - 2`` and column ``32*s + 4*tc - 2``.
A hit adds to a record at row and column offsets from that point, each 0 to 7, so a record covers the 8 x 8 pixels
around its tile.

The neighbours of a hit in tile T are H, the tile across the vertical border nearer the pixel (left if ``pc < 2``,
else right), V, the tile across the horizontal border nearer the pixel (up if ``pr < 2``, else down), and D, the
diagonal tile between H and V. Only tiles inside the hit's own stripe count. The order of preference is T, H, V, D.

Stripe edge ``e`` (0 to 2) lies between stripes ``e`` and ``e + 1``. Its edge columns are ``lc`` 30 and 31 of
stripe ``e`` (the left side) and ``lc`` 0 and 1 of stripe ``e + 1`` (the right side). Columns 0, 1, 126 and 127 of
the sensor are not edge columns. A hit lies next to edge entry ``k`` when its row is within
``4*trow - 2`` to ``4*trow + 5``, where ``trow`` is the tile row of the entry's registering record. A hit time stamp
``t`` is within ``T_JOIN`` of an entry time stamp ``u`` when ``min(d, 1024 - d) <= T_JOIN`` with
``d = (t - u) mod 1024``.

Records
-------

.. list-table:: Record word in the cluster SRAM
   :header-rows: 1
   :widths: 12 22 66

   * - Bits
     - Field
     - Content
   * - [9:0]
     - ``energy``
     - Energy sum E.
   * - [22:10]
     - ``row_sum``
     - Sum of energy times row offset, SR.
   * - [35:23]
     - ``col_sum``
     - Sum of energy times column offset, SC.
   * - [45:36]
     - ``first_time``
     - Time stamp of the hit that opened the record.
   * - [46]
     - ``member``
     - The record is a member of an edge entry.
   * - [47]
     - ``frame``
     - Frame bit of the record.

An open writes the hit's energy ``e``, ``e`` times its row and column offsets, its time stamp, the member flag and
the current frame bit. A join reads the record, adds and writes it back. If ``E + e`` exceeds 1023, E is set to 1023
and SR and SC keep their values, otherwise all three add. SR and SC therefore never exceed 7 x 1023 = 7,161, which
fits 13 bits. After a clamp, SR/E and SC/E lie at or below the mean offsets of the hits that were added, so the
entry pixel moves towards the reference point. Two joins of one record in consecutive cycles both add, because the
accumulator forwards the sum of the first to the second. A close read that follows a join of the same record takes
the joined sum in the same way.

Tracker state
-------------

Each builder keeps in flops, per tile, an open bit, a frame bit and a 2-bit stale count. Tiles of columns 0 and 7
also keep an entry link (valid and entry number). The age queue holds up to 32 open records in opening order, each
as its tile and its 11-bit opening time from a free-running cycle counter. The frame bit F toggles at each accepted
marker and is 0 after a core reset.

Each edge has ``BM_ENTRIES`` entries. An entry holds valid and closing bits, its side (0 when registered from the
left stripe, 1 from the right), its frame bit, ``trow``, its time stamp, the registering member's tile, a linked
member (valid and tile), and the direct sums of hits added into it from the other side. Direct sums are kept in the
merged reference with the record rule for saturation, E in 10 bits and SR and SC in 14 bits, so a clamp moves the
entry pixel towards that reference point in the same way. The entry's time stamp is that of its latest hit. The hit
that registers the entry sets it, and so does every later hit that links a record to the entry, joins a member in
the hit's own tile or in V, or is added into the direct sums. A hit that joins a member in H or D leaves it, because
those tiles lie in another column, whose hits never reach the edge table.

Decisions
---------

``hit_dispatch`` works in two-cycle slots. In the first cycle of every slot each builder tests the head of its age
queue. If the head tile's stale count is not zero, the entry is dropped and the count falls by one. Otherwise, if
the head record's age is at least ``W``, it is popped and closed. A record therefore takes hits that arrive at ages
0 to ``W - 1``, and a hit that arrives in the cycle in which its record reaches age ``W`` opens a new record.

A word is decided in the second cycle of a slot. A record whose deadline falls in a word cycle is therefore closed
in the head cycle just before it, at age ``W - 1``. Because words are decided only in alternate cycles, no hit can
arrive at that age, and the rule above is unchanged. At most one word is taken every two cycles, against one every
2.4 cycles at the full link rate.

Then ``hit_dispatch`` takes at most one word. A hit in tile T with current frame F is handled in these steps.

1. If T is open with the other frame, T is closed early and the steps go on. If the hit lies in edge columns, T
   is open with frame F, T is a member of an entry whose time stamp is not within ``T_JOIN`` of the hit's, and
   T's stale count is below 2, T is retired: it is closed early and the steps go on. Otherwise, if T is open with
   frame F, the hit joins T, and ``STALE_FULL`` counts when only the stale count kept T from being retired.
2. Otherwise the hit joins the first of H, V and D that is open with frame F. A hit in edge columns passes over a
   neighbour that is a member of an entry whose time stamp is not within ``T_JOIN`` of the hit's.
3. Otherwise, if the hit lies in edge columns, it is added into the direct sums of the lowest-numbered entry of
   that edge that is valid, not closing, from the other side, of frame F, next to the hit, and within
   ``T_JOIN``. No record is opened.
4. Otherwise the hit opens a record in T with frame F and the current time, and pushes it onto the age queue. If
   the queue is full, its head is first taken off. A stale head is dropped as above. A live head is closed at once
   (not early) and counted in ``QUEUE_FULL``.
5. If the hit lies in edge columns and joined or opened a record R that is not yet a member, R is offered to the
   edge. R links to the lowest-numbered entry that is valid, not closing, from the other side, of frame F, without
   a linked member, next to the hit and within ``T_JOIN``, provided that the stale counts of R's tile and of the
   registering member's tile are both below 2. If they are not, R neither links nor registers, and ``STALE_FULL``
   counts. If no entry qualifies, R registers in the lowest-numbered free entry with its side, F, its tile row and
   the hit's time stamp. If no entry is free, R stays alone and ``SPLIT`` counts.

Every hit word taken from the FIFO counts in ``HITS``. A marker that arrives while a readout is pending or streaming
is ignored and counted in ``MARKER_IGN``. Otherwise it toggles F, ``FRAME_OUT`` takes the value of ``FRAME_CUR``,
and ``FRAME_CUR`` takes the marker's frame number.

The retire rule keeps a crossing cluster whole when the tile on one side of the edge still holds the record of
an earlier cluster. Without it, the near half of the new cluster joins that record, which is already a member and
is not offered to the edge again, and the far half opens a record that registers an entry of its own, so the
cluster leaves in two parts. A member whose entry is within ``T_JOIN`` took a hit at about the same time, and the
hit joins it as in a stripe. Because the entry's time stamp follows its latest hit, a cluster whose first hit lies
in columns 28 or 29 and joins an older member renews that member, and its next hit in an edge column joins the
same record instead of retiring it. Only hits in edge columns retire, because the lookup of the entries runs for
them alone.

A cluster that reaches more than two columns into the far side of an edge can split without a count. Its
far-side hits within two columns go into the entry's direct sums, and a hit three or more columns from the edge
then finds no record of its own stripe to join and opens one that no edge step links. Clusters of the design
workload are at most two columns wide, so they never meet this case.

Closing
-------

A record closes at its deadline (age ``W`` at the head of the queue), early, or when a full queue takes its head.
Early closes happen only when a hit of the next frame lands in a tile that holds a record of the previous frame,
when an edge hit retires a member, and when the entry of which the record is a member closes. An early close
leaves the record's queue entry in place and adds one to its tile's stale count. A retired member closes its entry
as any closing member does, and its cluster goes to the record's own frame.

When a member of an entry closes, for any reason, the entry closes. Every other member still open is closed early
in the same cycle, and the entry stops taking hits and links. The entry issues one cluster made of the registering
member, the linked member if any, and the direct sums. A record that is not a member issues its own cluster. An
entry is free again once ``boundary_merge`` has passed its cluster on, 7 cycles after the close without contention,
so a registration can take it from the eighth cycle.

Stale count
-----------

The stale count of a tile is the number of early-closed records of that tile whose queue entries have not yet
reached the head. A queue entry leaves the head no later than about ``W`` cycles after its record opened, so only
early closes within the last window count. An early close is caused by a marker, by a retire or by an entry
closing.

Accepted markers are at least one readout apart, 16,384 core cycles, because a marker that arrives during a pending
or streaming readout is ignored. That is longer than the largest window (1023 cycles), so at most one stale entry
from a marker is in the queue at any time. While a record stays open no other record of its tile can add to the
count, which can then only fall. An entry closing adds one to a tile only if that tile's record linked or was
linked while its count was below 2, and a retire adds one only to a tile whose count is below 2. A member closed
by its own retire or deadline adds at most one, and its partner adds one through the link. Links and retires
therefore raise a count to at most 2, and a marker adds at most one more. The count never exceeds 3, which fits 2
bits, and so cannot overflow.

Boundary merge
--------------

The merged cluster of an entry on edge ``e`` uses the reference row ``4*trow - 6`` and column ``32*e + 26``, with
offsets 0 to 15. A left member in tile ``(trl, 7)`` of stripe ``e`` adds its sums shifted by ``4*(trl - trow) + 4``
rows and no columns. A right member in tile ``(trr, 0)`` of stripe ``e + 1`` adds its sums shifted by
``4*(trr - trow) + 4`` rows and 4 columns. A shift adds the shift times the member's E to its SR or SC. Members lie
in tile rows ``trow - 1`` to ``trow + 1`` and direct hits next to the entry, so every offset falls within 0 to 15.
The merged E is at most 3 x 1023 = 3,069, and the merged sums at most 15 times that, so the cluster stream carries E
in 12 bits and SR and SC in 16 bits with no saturation.

``boundary_merge`` reads an entry's row and link bit for the record of every builder, and the direct sums for a direct
add, one cycle before it uses them. These reads need no bypass. A member's entry is closing and changes no more.
Because ``hit_dispatch`` decides hits only in alternate cycles, the direct add before has written its entry by the end
of the read cycle, and a hit that makes a direct add registers no entry. Both rules are proved on ``hit_dispatch``
by k-induction (``make prove``), with its queues, trackers and edge table cut to free outputs.

Centroid and pile-up
====================

A cluster arrives as E, SR, SC, a signed 8-bit reference row and column, and its frame bit. The entry pixel offset
in each axis is ``q = floor((2*S + E) / (2*E))``, the mean offset rounded half up, found by restoring division and
limited to 15. The pixel is the reference plus ``q``, limited to 0 to 127. E is never zero because a hit has a
non-zero energy.

The electron count ``n`` compares E with the single-electron level L (``E_SINGLE``).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Count
   * - ``2*E < 3*L``
     - 1
   * - ``3*L <= 2*E < 5*L``
     - 2
   * - ``5*L <= 2*E < 7*L``
     - 3
   * - ``2*E >= 7*L``
     - 4

Every cluster written to the histogram counts in ``CLUSTERS``.

Histogram
=========

The frame bit selects the buffer: 0 is buffer A (banks 0 to 3), 1 is buffer B (banks 4 to 7). A count for pixel
``(row, col)`` goes to bank ``4*frame + (col >> 5)``, word ``row*4 + ((col & 31) >> 3)``, lane ``col & 7`` at bits
``8*lane + 7`` to ``8*lane``. The bank reads the word, adds ``n`` to the lane with saturation at 255, and writes it
back under a bit mask. A bank takes one count per two cycles, and two counts into one word in consecutive updates
both add through forwarding.

Once a marker is accepted, the buffer of the frame that it ended is read out when that frame has no open record or
entry and every cluster issued for it has been written. ``hist_engine`` counts issued minus written clusters per
frame bit to know this. Readout reads and clears one word every 8 core cycles in raster order (row, then bank of the
buffer, then word of the row), 2,048 words in all. The beats that carry them are given in the
Gansu-ROC interface document. While the readout is pending or streaming, markers are ignored, so every count goes to
the other buffer.

SRAM contents are random at power-up. After every core pipeline reset ``hist_engine`` writes zero to the eight
banks, one bank at a time, 512 words each, in 4,096 cycles. The FIFO is not read during this sweep.

Design workload and edge entries
================================

Workload
--------

The design workload stands for 200 to 300 keV electrons in a 55 um pixel detector at the full link rate of one hit
per 2.4 core cycles. Clusters have these shapes.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Shape
     - Share
     - Pixels
     - Columns
   * - single pixel
     - 20 %
     - 1
     - 1
   * - vertical pair
     - 15 %
     - 2
     - 1
   * - horizontal pair
     - 15 %
     - 2
     - 2
   * - three pixels in an L within 2 x 2
     - 30 %
     - 3
     - 2
   * - square of four
     - 20 %
     - 4
     - 2

The mean cluster has 2.5 pixels, so clusters arrive at one per 6.0 cycles. A quarter of all clusters cross a stripe
edge, spread evenly over the three edges, and are taken from the two-column shapes (65 % of clusters). The other
clusters are placed evenly over the positions that lie inside one stripe. A cluster's hits arrive within a few
cycles of each other.

Registering records
-------------------

A record registers on an edge when it takes a hit in that edge's columns. This happens for every crossing cluster
(one entry each, since the far side links or adds directly), and for every cluster inside a stripe that touches the
two columns next to an edge. A cluster of width ``w`` touches a given side of an edge in 2 of its ``33 - w``
positions in a stripe, which gives 3.18 % of the non-crossing clusters per edge. The registering rate per edge is
0.0139 crossing and 0.0040 touching clusters per cycle, 0.0179 in all (one per 56 cycles).

An entry is held from its registering record's opening until a registration can take it again, which is ``W + 8``
cycles, because ``boundary_merge`` frees it 7 cycles after the close (Closing). Registrations arrive close to a Poisson stream, so the entries of an edge form a loss system. A
registering record finds no free entry with the Erlang loss probability ``B(N, a)``, where ``N`` is
``BM_ENTRIES`` and ``a`` is the registering rate times the holding time. The bar is that at most 1 % of registering
records find no free entry.

Design window
-------------

``B(16, a) <= 1 %`` holds up to ``a`` = 8.88 erlang. The largest window that meets it is

   ``W_d`` = 488 cycles,

with 8.86 erlang offered and 0.99 % lost. ``WINDOW`` resets to ``W_d``, and the throughput run uses it. A second
bench run sends the design workload at ``W_d`` with positions and arrival times at random and fails when ``SPLIT``
exceeds 1 % of the registering records.

.. list-table:: Entries per edge at W_d
   :header-rows: 1
   :widths: 16 24 30 30

   * - Entries
     - Load at 1 % loss
     - Crossing share sustained
     - Loss under the design workload
   * - 8
     - 3.13 erlang
     - 2.0 %
     - 28.2 %
   * - 16
     - 8.88 erlang
     - 25.1 %
     - 0.99 %
   * - 32
     - 22.05 erlang
     - 77.9 %
     - below 0.01 %

The sustained share is the share of clusters crossing an edge at which the bar is just met, with the other clusters
keeping the workload's touch rate. At 8 entries the clusters that only touch an edge take most of the capacity, so
the sustained share is 2 %, well below the eighth that the mean occupancy suggests. At 32 entries the bar holds for
more crossings than the two-column shapes can make (65 %).

Age queue
---------

Each cluster opens one record in one builder, and a crossing cluster opens it on the side whose hit comes first.
Builders 1 and 2 serve two edges and open 0.0451 records per cycle, builders 0 and 3 open 0.0382. The open records of
a builder are Poisson with mean rate times ``W``. At ``W_d`` the means are 22.0 and 18.6, and an opening finds 32
records open with a probability of 2.7 % in builders 1 and 2 and 0.3 % in builders 0 and 3. The 32-deep queue meets
the 1 % bar in every builder only up to W = 450, and at ``W_d`` it would need 35 places. Beyond that the full queue
closes its oldest record before its deadline (``QUEUE_FULL``). In the design workload that record's cluster has
ended long before, since its hits arrive within a few cycles, so the early close costs no hit.

Retires and clusters left in parts
----------------------------------

A retire ends an entry before its deadline, so the holding time of ``W + 8`` cycles above is an upper bound and the
loss figures stand. The retired tile opens a new record while its old queue entry waits as a stale entry, so a
retire adds one place in the age queue for the rest of the old record's window. The figures below come from the
reference model of the stated-mix run at ``W_d`` (``tests/cases/generate.py``, with ``--entries`` for 8 and 32),
5,887 clusters of which 1,467 cross an edge.

.. list-table:: Stated mix at W_d
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 8 entries
     - 16 entries
     - 32 entries
   * - Live entries per edge, mean
     - 6.07
     - 7.52
     - 7.52
   * - Hits that find every entry of an edge held
     - 21.6 %
     - 0
     - 0
   * - Registering records that find no free entry (``SPLIT``)
     - 986 of 2,540
     - 0 of 1,854
     - 0 of 1,854
   * - Crossing clusters left in parts
     - 247 (16.8 %)
     - 13 (0.89 %)
     - 13 (0.89 %)
   * - Clusters of two or more pixels inside a stripe left in parts
     - 152 (4.7 %)
     - 144 (4.5 %)
     - 144 (4.5 %)
   * - Age queue entries per builder, mean
     - 18.0
     - 17.5
     - 17.5

An entry counts as held from its registration until it is free again. In the same run at 16 entries without the
retire rule, 578 crossing clusters (39.4 %) and 152 clusters inside a stripe (4.7 %) left in parts, the edges held
7.63 entries and the age queues 17.0 entries on average. With it, no age queue is full, and 16 entries hold every
registering record. At 8 entries most of the crossing clusters that leave in parts find no free entry (236 of the
247), as the loss figures above predict.

A cluster inside a stripe leaves in parts when its pixels lie in two tiles and one of them still holds a record
of an earlier cluster. Step 1 prefers the hit's own tile, so the hits in that tile join the older record and the
others join or open a record of their own. Of the 144 such clusters, 139 have a part in a record opened before the
cluster began. This is the price of taking joins from the open bits alone (DR-7), and ``SPLIT`` cannot see it. A
crossing cluster still leaves in parts when its pixels meet an entry whose time stamp lies within ``T_JOIN`` of
its own, which a retire does not end (11 of the 13), and when a cluster first joins a neighbour record and then
opens its own tile on the same side, as inside a stripe. The logic counts the splits that it can see: a record
that finds no free entry (``SPLIT``), and a link or retire refused for a full stale count (``STALE_FULL``).

Latency
=======

.. list-table:: Hit latency, input pad register to histogram write
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Core cycles
   * - pad register, beat pairing, FIFO write (3 rx_clk cycles)
     - 4
   * - pointer synchronizer and FIFO read
     - 3
   * - dispatch and merge lookup
     - 2
   * - record open
     - 2
   * - coincidence window
     - ``W``
   * - close read and emit
     - 3
   * - boundary merge
     - 2
   * - centroid and pile-up
     - 4
   * - engine to bank
     - 2
   * - bank read, add, write
     - 3
   * - total
     - ``W + 25``

The requirement is ``W + 32`` without contention, which leaves 7 cycles. Because of it no hit that arrives before a
marker is lost at the buffer swap.

The testbench sees the histogram write at its models of the bank SRAMs and holds every isolated hit to
``W + 32`` from the rising ``rx_clk`` edge that captures its second beat to its bank write. At the pins the bound is
this. With the FIFO
otherwise empty and no readout pending or streaming, ``tx_first`` of the frame that a marker ends is driven at most
``W + 40`` core cycles after the rising ``rx_clk`` edge that captures the marker's second beat. The marker takes 9 cycles to
dispatch. The last hit before it was dispatched at least one cycle earlier, and its record opens in 2 cycles, closes
after ``W`` and reaches the bank 14 cycles later. The readout starts within 8 cycles after that, ``W + 32`` in all.

Clocks, modes and resets
========================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Clock
     - Frequency
     - Source and use
   * - ``clk``
     - 120 MHz
     - North pad. Every core unit, ``reg_file``, ``mbist_ctrl`` and the FIFO read side.
   * - ``rx_clk``
     - 100 MHz
     - West pad, forwarded by the pixel chip. ``link_rx`` and the FIFO write side only.
   * - ``spi_sck``
     - 25 MHz
     - South pad, runs only while ``spi_cs_n`` is low. ``spi_slave`` only.
   * - ``tx_clk``
     - 60 MHz
     - ``clk`` divided by two in ``out_framer``, generated on the ``tx_clk`` output port.

The three input clocks are asynchronous to each other. Control crossings go through ``sync_2ff``: the Gray-coded
FIFO pointers and rx counters, the write and read request toggles from ``spi_slave`` to ``reg_file``, and
``bist_mode``. Multi-bit words cross without a synchronizer of their own. FIFO words are read only behind the
synchronized write pointer, and the SPI address and write data are held from their toggle to the next transaction.
Read data return without a handshake, because ``spi_sck`` cannot clock a synchronizer. ``reg_file`` holds them from
its answer, a few ``clk`` cycles after the read request at ``spi_sck`` edge 8, until the next read, and
``spi_slave`` samples them at edge 16, eight ``spi_sck`` periods (320 ns) after the request. ``clk`` is
one tree with ``clock_gate`` cells below it. The output registers of ``out_framer`` are clocked by ``clk`` on the
edge at which the divider raises ``tx_clk``. The core pipeline reset clears them only on such an edge, so that
the receiver never sees a beat cut short, and only ``rst_n`` clears them at once. The ``tx_clk`` pad is driven by a divider flop of its own, which
toggles with the framer's phase flop and drives nothing else, so that it can be placed beside the pad as the output
registers are placed beside theirs.

Modes
-----

``func`` is normal operation. ``shift`` shifts the four scan chains at 20 MHz, each on its own clock pin: chains 0
and 1 on ``clk``, chain 2 on ``rx_clk``, chain 3 on ``spi_sck``. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, and the two ``clk`` chains are stitched by location to lengths within 5% of each other. Each chain
ends on the flop nearest its ``scan_out`` pad. ``scan_out[i]`` is driven through an AND gate with ``scan_en``, so it
is held low outside shift and carries the last flop of its chain only in shift. ``test_mode`` high bypasses every
reset synchronizer and derived reset, so that every flop is reset from ``rst_n`` directly, and ``scan_en`` opens
every clock gate. ``bist`` is entered with ``bist_mode`` and runs ``mbist_ctrl`` at 120 MHz.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Clears
     - Leaves alone
   * - ``rst_n``
     - Everything: every domain, every register to its reset value, ``BIST_PASS``. The zero sweep follows.
     - SRAM contents (swept afterwards).
   * - ``CTRL.rx_reset``
     - ``link_rx``, both sides of the FIFO and its pointer synchronizers, ``FIFO_DROP``, ``LINK_ERR``. A held first
       beat and the words in the FIFO are lost without a count.
     - The core pipeline, which keeps closing its records. SPI and registers.
   * - ``CTRL.core_reset``
     - The core pipeline (``hit_dispatch``, builders, ``boundary_merge``, ``centroid_pileup``, ``hist_engine``,
       ``hist_bank``, ``out_framer`` except its divider), the counters ``HITS`` to ``MARKER_IGN``, ``FRAME_CUR``,
       ``FRAME_OUT``, F, and everything that ``CTRL.rx_reset`` clears. A frame being streamed stops at the next
       rising edge of ``tx_clk``. The zero sweep follows.
     - ``reg_file`` configuration, ``BIST_PASS``, ``spi_slave``, the ``tx_clk`` divider.
   * - ``spi_cs_n`` high
     - The SPI bit counter and shift register. A transaction cut short does nothing.
     - The request toggles and held words, so a write whose 32nd edge was seen is still applied.
   * - ``bist`` mode
     - As ``CTRL.core_reset``, from entry until ``mbist_ctrl`` releases it after exit, and ``BIST_PASS`` at entry.
     - ``reg_file`` configuration, ``spi_slave``, the ``tx_clk`` divider.

``rst_n`` asserts asynchronously everywhere. The rx and core domains leave reset through their own ``reset_sync``
(two flops). The SPI domain has no synchronizer of its own, because ``spi_sck`` runs only during a transaction, and
takes the core domain's reset. Its bit counter and shift register are reset while that reset is asserted or
``spi_cs_n`` is high, and its toggles and held words by that reset alone. The receive-domain reset is ``rst_n`` low, ``CTRL.rx_reset`` or the core pipeline reset, and the core
pipeline reset is ``rst_n`` low, ``CTRL.core_reset`` or BIST.

Minimum lengths:

* ``rst_n`` is low for at least 20 ns, and ``spi_cs_n`` is high from 40 ns before its rising edge to 40 ns after it.
  Every flop that ``rst_n`` reaches clears asynchronously, so no clock has to run. 20 ns covers the reset tree's
  insertion delay and the flops' minimum reset pulse at the slow corner, both below 2 ns. Both ends of each SPI
  toggle handshake take the core domain's reset, so they leave it at the same ``clk`` edge.
* ``CTRL.rx_reset`` and ``CTRL.core_reset`` are held for at least four ``rx_clk`` periods (40 ns), the slower of the
  two clocks that they reach. They assert asynchronously, and each domain leaves reset two edges of its own clock
  after the bit clears, so this lets both FIFO pointer synchronizers take their reset values while the other side is
  still held. A bit is set and cleared by two SPI writes, at least one 1.28 us transaction apart, so software always
  meets it.
* ``spi_cs_n`` stays high between transactions for the time given under SPI transactions. One ``spi_sck`` period
  covers its 16 ns input budget and the bit counter's reset recovery before the next rising edge.
* BIST holds the core in reset for its whole run (see Memory BIST).

No port accepts a transfer while the logic behind it is in reset. ``link_rx`` ignores beats, ``spi_slave`` ignores
``spi_sck`` edges, and ``out_framer`` holds ``tx_valid``, ``tx_first`` and ``tx_data`` at 0 from the next ``clk``
edge that raises ``tx_clk``. The times at which each
port accepts its first transfer after each reset are given in the Gansu-ROC interface document. A toggle handshake
never sees its source flop reset in the middle of a transfer, because both ends take only the core domain's reset.

Memory BIST
===========

``mbist_ctrl`` synchronizes ``bist_mode``. On its rise the core pipeline and the receive domain are held in reset.
Then every ``A_BIST_EN`` is set from one register, with every memory enable low in the cycle before and after the
change, as the SRAM datasheet requires. March C- runs on one SRAM at a time in the order cluster 0 to 3, A0 to A3, B0
to B3:

   up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0)

with all-zero and all-one words. This is 10 accesses per word, 51,200 in all, 427 us at one access per cycle. The
comparator in each wrapper checks the registered read data when ``mbist_ctrl`` asks and keeps a sticky error. At the
end the done and fail flops of ``mbist_ctrl`` are set, the second if any comparator holds an error, and
``BIST_PASS`` holds one pass bit per SRAM. ``STATUS`` reads the done and fail flops directly. The pins ``bist_done``
and ``bist_fail`` come from pin registers of their own in ``gansu_core``, which copy those flops one ``clk`` cycle
later (see Ports). When ``bist_mode`` falls, ``A_BIST_EN`` is cleared with the same guard and the core pipeline
leaves reset through the zero sweep. ``bist_done`` and ``bist_fail`` are 0 outside ``bist``. Testing one SRAM at a
time keeps BIST power below the functional peak that sizes the grid.

.. include:: interface.rst
   :start-after: .. begin registers
   :end-before: .. end registers

Pads
====

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``, 80 x 180 um each, with ``sg13g2_Corner`` cells
and fillers between. A row has as many slots as 80 um pad widths fit along it between the corner cells, 28 on the
west and east and 36 on the north and south. The pads of the west, east and south rows are spread at an even pitch
over the whole row. The north row is set by the floorplan instead, as given in the table. The west and east rows are
listed from south to north, the north and south rows from west to east.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Side
     - Pads in slots
     - Pads in order
   * - west
     - 19 in 28
     - ``rx_clk``, ``rx_data[0]`` to ``rx_data[15]``, ``rx_valid``, ``rx_first``
   * - east
     - 23 in 28
     - ``tx_clk``, ``tx_data[0]`` to ``tx_data[7]``, VDD, VSS, IOVDD, IOVSS, ``tx_data[8]`` to ``tx_data[15]``,
       ``tx_valid``, ``tx_first``
   * - south
     - 24 in 36
     - ``spi_sck``, VDD, ``spi_cs_n``, VSS, ``spi_mosi``, ``spi_miso``, ``rst_n``, VDD, ``test_mode``, VSS,
       ``scan_en``, ``scan_in[0]`` to ``scan_in[3]``, ``scan_out[0]`` to ``scan_out[3]``, ``bist_mode``,
       ``bist_done``, ``bist_fail``, IOVDD, IOVSS
   * - north
     - 7 in 36
     - VDD, VSS, VDD, VSS spread over the west half of the row, ``clk`` at the gap between the two columns of
       histogram stack A, IOVDD and IOVSS at the east end of the row

Core VDD and VSS have five pads each, two on the north, two on the south and one on the east. The west row has
none, so the north and south pairs stand in the west halves of their rows. IOVDD and IOVSS have three pads each,
one pair in the middle of the east row and one pair at the east end of each of the north and south rows, next to
the east row. The east row carries the 19 outputs of the output link, which switch together, and the three IO pairs
share their current (see Power grid). The bond-pad positions are listed in the Gansu-ROC pinout.

Floorplan
=========

Size
----

The planned size is 78,000 cells. Cells are counted in the synthesized netlist without the buffers, delay cells and
ties that synthesis inserts, and without pads and SRAMs. The requirements estimated about 32,000 cells, which
understated this architecture in this kit, and the planned size was corrected at RTL freeze to the count of the
frozen RTL. Most of the excess lies in ``hit_dispatch``, because the trackers, age queues and edge tables that every
decision reads in arrival order are held in flops.

The synthesis of release 1.0 (run rel1) has 78,985 cells, of which 15,958 are flops and 426 are clock gates, and
that of release 1.1 (run rel3) has 81,309 cells, of which 15,995 are flops and 426 are clock gates. The table below
was made from their netlists and synthesis reports by ``scripts/unit_cells.py``. Its totals are exact, and its split
of combinational cells is an estimate. Flops and clock
gates are counted in the unit that holds them in the RTL. Combinational cells lose their hierarchy in synthesis, so
each is counted with the nearest flop, clock gate, SRAM or pad that it feeds, through any buffers. The count lies
1.3 % above the planned size, because the RTL changes after freeze added about 2,000 cells to ``boundary_merge``
(7,619 at freeze in run r16, with 77,606 cells in all), where every builder's entry row is looked up ahead of its
grant. Release 1.1 lies 4.2 % above it. Its ``hit_dispatch`` holds 2,001 cells and 37 flops more, most of them the
enables of the 480 time-stamp flops of the edge entries, which follow every hit into an entry.

.. list-table:: Cells and flops by unit, runs rel1 (release 1.0) and rel3 (release 1.1)
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Unit
     - Cells, 1.0
     - Flops, 1.0
     - Cells, 1.1
     - Flops, 1.1
   * - ``link_rx``
     - 534
     - 132
     - 530
     - 132
   * - ``async_fifo``
     - 1,707
     - 566
     - 1,712
     - 566
   * - ``hit_dispatch`` with the trackers and edge tables
     - 50,162
     - 7,822
     - 52,163
     - 7,859
   * - ``cluster_builder`` 0
     - 2,278
     - 736
     - 2,335
     - 736
   * - ``cluster_builder`` 1
     - 2,097
     - 736
     - 2,121
     - 736
   * - ``cluster_builder`` 2
     - 2,079
     - 736
     - 2,155
     - 736
   * - ``cluster_builder`` 3
     - 2,113
     - 736
     - 2,166
     - 736
   * - ``boundary_merge``
     - 9,646
     - 2,518
     - 9,724
     - 2,518
   * - ``centroid_pileup``
     - 2,016
     - 231
     - 2,005
     - 231
   * - ``hist_engine``
     - 867
     - 161
     - 874
     - 161
   * - ``hist_bank`` x8
     - 3,745
     - 1,096
     - 3,754
     - 1,096
   * - ``out_framer``
     - 181
     - 71
     - 196
     - 71
   * - ``spi_slave``
     - 212
     - 65
     - 211
     - 65
   * - ``reg_file``
     - 972
     - 274
     - 970
     - 274
   * - ``mbist_ctrl``
     - 362
     - 70
     - 374
     - 70
   * - ``gansu_core`` (reset synchronizers, soft resets, pin registers)
     - 14
     - 8
     - 19
     - 8
   * - total
     - 78,985
     - 15,958
     - 81,309
     - 15,995

Die and core
------------

The twelve SRAMs from the kit LEFs take 1.484 mm2: four ``RM_IHPSG13_1P_256x48_c2_bm_bist`` of 596.48 x 118.78 um
and eight ``RM_IHPSG13_1P_512x64_c2_bm_bist`` of 784.48 x 191.34 um. The flow estimates the standard-cell area from
the synthesis report, with every flop replaced by its scan twin and 15 % added for placement repair, which gives
1.827 mm2 for run r16. At 53 % utilization the core needs 6.25 mm2. The pad ring takes 320 um at each edge (seal
ring, bond pad, pad cell) and the core ring 50 um more, and the die is 1.2 times as wide as it is high, so the die
would be 3,558 x 2,965 um.

The outline was frozen at RTL freeze at a die of 3,528 x 2,940 um, which the placed area of run place_05 fills to
53 %, with a core box of 2,787.84 x 2,196.18 um (6.123 mm2) at (370.08, 370.44), on the site and row grid. The
placed design of the frozen RTL fills 52.9 % of it (run place_07). By the estimate of run r16 it would fill 54.1 %.
Core coordinates below are from the core box's lower left corner, in um.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Macro
     - Lower left
     - Orientation
     - Pins face
   * - A2, A3
     - (1118.88, 2004.84), (2003.36, 2004.84)
     - R0
     - south, into the stack A channel
   * - A0, A1
     - (1118.88, 1653.50), (2003.36, 1653.50)
     - MX
     - north, into the stack A channel
   * - B0, B1
     - (1118.88, 351.34), (2003.36, 351.34)
     - R0
     - south, into the stack B channel
   * - B2, B3
     - (1118.88, 0), (2003.36, 0)
     - MX
     - north, into the stack B channel
   * - C0
     - (0, 2077.40)
     - R0
     - south, into the north builder channel
   * - C1
     - (0, 1658.62)
     - MX
     - north, into the north builder channel
   * - C2
     - (0, 418.78)
     - R0
     - south, into the south builder channel
   * - C3
     - (0, 0)
     - MX
     - north, into the south builder channel

The SRAM signal pins lie along one long edge on Metal2, and the supply pins are Metal4 stripes across the macro.
Histogram buffer A is a 2 x 2 stack against the north edge and buffer B the mirror stack against the south edge,
both in the east 1,668.96 um of the core. In each stack the two rows face one 160 um channel, and the two columns
stand 100 um apart. The cluster SRAMs stand in two facing pairs in the west corners, C0 and C1 in the north and C2
and C3 in the south, each pair around a 300 um builder channel. Between the pairs and the stacks a free column
about 440 um wide runs the full height of the core.

SRAMs block Metal1 to Metal4, and Metal5 runs east-west, so north-south wires pass the macros only through the free
column, the gaps between the histogram columns and the core's west edge. The plan placed the cluster SRAMs in two
rows of two beside the stacks, which left only the gaps between macros for those wires, and global routing
overflowed there (runs groute_01 and place_05). Macros keep a 10 um halo on their pin sides and 40 um elsewhere, on
the manufacturing grid, twice the plan's 20 um, and rows stop at the halos.

Regions
-------

.. list-table::
   :header-rows: 1
   :widths: 24 36 14 14 12

   * - Region
     - Units
     - Free area (mm2)
     - Cells (mm2)
     - Density
   * - builder channels, north and south
     - part of each ``cluster_builder``
     - 0.072 each
     - 0.041, 0.033
     - 58 %, 46 %
   * - west band between the pairs
     - ``boundary_merge``, the FIFO, most of each ``cluster_builder``, part of ``hit_dispatch``
     - 0.790
     - 0.473
     - 60 %
   * - free column
     - parts of ``hit_dispatch``, ``boundary_merge``, ``centroid_pileup`` and the builders
     - 0.972
     - 0.407
     - 42 %
   * - centre band east of the column
     - most of ``hit_dispatch``, ``reg_file``, ``out_framer``
     - 1.763
     - 0.685
     - 39 %
   * - each stack channel and gap
     - four ``hist_bank`` and the bank side of ``hist_engine``
     - 0.138
     - 0.053, 0.055
     - 38 %, 40 %

The densities are cell area over the area left by macros and halos in the placement of run place_06, by region
box, and the units are those with most of their cell area in the region. The highest 100 um bin is at 68 % and
four of 446 bins exceed 65 %. The data path runs west to east through the centre band and never crosses an SRAM.
Each bank's logic sits in its stack channel beside the pins. The crossbar, readout and BIST buses reach
the stack channels through the 100 um gaps and from the free column. The spare-cell groups (2 % of the
standard-cell area) are spread so that every row site lies within 150 um of one, and decap cells fill at least
half of the filler space.

Power grid
==========

The core supply comes only from the ten core pads. A ring of 10 um per net, 3 um apart, on TopMetal1 (west and east
sides) and TopMetal2 (north and south sides) runs in the 50 um between the pad rows and the core box, and each
supply pad connects to it. The mesh has TopMetal1 straps running north-south and TopMetal2 straps running east-west,
4 um wide at 75.6 um pitch per net, tied to the ring. TopMetal1 straps reach the Metal1 rails of the rows through
via stacks. Over each SRAM, Metal5 straps cross the Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and
connect up to the TopMetal1 straps.

The static drop limit is 2 % at 1.25 times peak power. Drop is linear in current, so the limit at peak power is
1.6 % per rail, 19.2 mV at 1.2 V, measured with the pads as the only sources. The peak workload is the full-rate hit
stream with every bank of the filling buffer updating while the other buffer streams out. At that workload the SRAMs
draw 9.5 mW from the kit's access energies, and the cells are estimated at 58.3 mW (2.5 uW per flop and 0.3 uW per
other cell at 120 MHz, with the counts of run r16), 67.8 mW (56.5 mA) in all. In the final database of release 1.1
(run rel3, record release_02), power analysis of the workload gives 87.14 mW at the typical corner and a static drop
of 8.69 mV (0.724 %) on VDD and 8.81 mV (0.734 %) on VSS. VSS would therefore reach the 1.6 % limit at 2.18 times
that current. BIST and the zero sweep use one SRAM at a time and stay below the functional peak, at 86.19 mW and
76.81 mW with 0.707 % and 0.649 % on VSS in the same run.

The east row drives 19 outputs of 16 mA into 5 pF. At most 19 of them rise together, at the first beat of a frame
with ``tx_clk``, and at most 17 fall together, because ``tx_clk`` falls one ``clk`` cycle after the data change and
``tx_valid`` and ``tx_first`` never fall on the same beat. The output pad's fastest edges in the kit's IO Liberty
(fast corner, 3.6 V, 5 pF) are a 0.94 ns fall and a 0.98 ns rise, 10 to 90 %. With the peak rate of change of
each output's current taken as 1.6 V C / t^2 for a 10 to 90 % time t, the falling outputs draw 0.555 A/ns and the
rising ones 0.572 A/ns. Each IO supply pad is taken as 3 nH of bond wire and package.

The estimate assumes that the three IO pairs share this current equally. That holds when the IO supply rails of the
pad ring, which join the east row's own pair to the pairs at the east ends of the north and south rows, add an
inductance small against the 3 nH of a pad. The ground bounce is then 0.56 V and the IO supply droop 0.57 V, and a
quiet low output stays below the 0.8 V input low level of the receiver. If the east pair carried the current alone,
the bounce would be 1.67 V, above that level. This is an estimate, not a simulation, and rests on the assumed package
inductance and on that sharing.

Timing budgets
==============

Timing is closed at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners for hold, in every
mode, with 250 ps setup and 50 ps hold uncertainty and 5 % derates.

SRAM reads
----------

Read data go straight into a register beside the pins. At the slow corner the 512x64 access is 6.45 ns at a small
load and the 256x48 access 5.29 ns. After the 5 % derate, 250 ps uncertainty, about 0.15 ns setup, 0.05 ns of wire
and 0.1 ns of clock skew between macro and register, 1.01 ns remains on the histogram SRAMs and 2.23 ns on the
cluster SRAMs. ``A_DOUT`` may carry 0.064 pF, which a register within 100 um meets with margin. SRAM inputs come from
registers too, because ``A_MEN`` setup reaches about 0.5 ns at the slow corner. The add of a join (read register,
13-bit add, forward mux, SRAM data input) fits in one cycle.

Ports
-----

These are the specification's port limits. Every port budget counts from the edge of its clock at the clock pin, and
the port registers stand within 300 ps of each other. The pin registers of ``bist_done`` and ``bist_fail`` are the
exception. They are clocked apart for pin timing, and the sign-off configuration lists them as such.

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 40

   * - Ports
     - Clock
     - Limit
     - Budget
   * - ``rx_data``, ``rx_valid``, ``rx_first``
     - ``rx_clk``
     - input 1.0 ns min, 4.5 ns max
     - 5.25 ns for setup. The hold window of 0.95 ns bounds the ``rx_clk`` tree, so its insertion after the pad is
       kept below about 0.8 ns with the capture registers clustered near ``rx_clk``.
   * - ``tx_data``, ``tx_valid``, ``tx_first``
     - ``tx_clk``
     - output 0 ns min, 7.5 ns max
     - Data reach their pins within 8.92 ns of the ``tx_clk`` edge at its pin and not before it. Data and clock pass
       equal pads and loads, so only the skew between their paths counts. ``tx_clk`` has the shortest pad wire, so
       hold is met by the data paths' longer wires.
   * - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sck``
     - input 0 ns min, 16 ns max
     - 23.75 ns for setup.
   * - ``spi_miso``
     - ``spi_sck``
     - output 0 ns min, 16 ns max
     - 23.75 ns from the rising edge for tree, clock to output, wire and pad (about 3.4 ns into 5 pF).
   * - test and status ports
     - own clock
     - 20 % of the period in and out
     - ``bist_done`` and ``bist_fail`` have 6.42 ns on ``clk`` from the clock pin. Their pin registers (see Memory
       BIST) are placed beside their pads and clocked by a branch from the clock pad, off the tree, about 1.5 ns
       ahead of the tree's mean of about 3.3 ns at the slow corner. With about 0.7 ns from clock to output and
       3.2 ns for the pad into 5 pF, about 0.7 ns is left for wire. ``scan_out[0]`` to ``scan_out[3]`` pass an AND
       gate with ``scan_en``, so they are held low outside ``shift`` and no path reaches them in ``func`` or
       ``bist``. In ``shift`` the scan ports have 10 ns at 20 MHz. ``rst_n`` and ``bist_mode`` are asynchronous
       and synchronized.

Every output drives 5 pF, and every board input edge is 1 ns. The 5 pF load lies above the output pad's
characterized range at the slow corner (2.10 pF), so its outside pin is held to its table's range.
