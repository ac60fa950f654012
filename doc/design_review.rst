=============
Design review
=============

The architecture was reviewed twice before design work by working concrete cases through it. Rows DR-1 to DR-10 come
from the first review and DR-11 to DR-16 from the second, and DR-17 to DR-20 were found during implementation. The
change of release 1.1, which fixes DR-20, was reviewed before its RTL in the same way, and DR-21 to DR-24 come from
that review. DR-25 to DR-27 were found at the ports of release 1.1 before its layout. Every fault was adopted
and fixed as stated. Tests are named by their testbench run.

.. list-table::
   :header-rows: 1
   :widths: 7 37 8 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - DR-1
     - At ``W_d`` all edge entries are busy about 17 % of the time when sized at the mean occupancy. A hit that
       waited for an entry stalled the whole stream, and the FIFO overflowed within 38 cycles.
     - high
     - The stream never waits. A record without an entry stays split and counts in ``SPLIT``. FIFO overflow drops
       hit words with a count and keeps a place for a marker. ``W_d`` comes from the tail of the occupancy.
     - ``+test=workload``, ``+test=overflow``
   * - DR-2
     - With W = 400, a marker closes a record early at t = 150, and the record opened next in that tile is closed
       at t = 400 by the old queue entry. One electron counts twice. A tile whose record failed the time test had no
       legal action.
     - high
     - Per-tile stale counts drop stale queue entries. Joins inside a stripe use no time stamps. Early closes only at
       a marker, an entry close or a full queue.
     - ``+test=frames``, ``+test=edges``
   * - DR-3
     - ``spi_cs_n`` high reset the request toggle before ``reg_file`` sampled it, losing or doubling writes, and a
       reset synchronizer on ``spi_sck`` ate the first bits after ``rst_n``.
     - high
     - No synchronizer on ``spi_sck``. Bit counter and shift register reset by ``spi_cs_n`` or ``rst_n``, toggles
       and held words by ``rst_n`` alone, which rises while ``spi_cs_n`` is high. In release 1.1 the core reset
       takes the place of ``rst_n`` (DR-25).
     - ``+test=spi``, ``+test=resets``
   * - DR-4
     - ``bist_mode`` from the pad switched ``A_BIST_EN`` in the middle of accesses, and after BIST open records
       pointed at cleared words, so a zero energy reached the divider.
     - high
     - ``bist_mode`` is synchronized, ``A_BIST_EN`` changes from a register with enables low around it, and the core
       stays in reset through BIST and leaves through a core reset.
     - ``+test=bist``
   * - DR-5
     - Histogram SRAMs power up random and were cleared only by readout, so the first frames after power-up and
       after a core reset during readout carried old counts.
     - high
     - A zero sweep of every bank after every core reset, before the FIFO is read. Hits arriving meanwhile are
       dropped and counted.
     - ``+test=resets``, ``+test=frames``
   * - DR-6
     - A cluster in columns 3, 4 and 5 arriving as 3, 5, 4 split at a tile border, and one arriving as 33, 31, 32
       across a stripe edge registered two unmerged entries.
     - high
     - Offsets from the tile origin less two pixels, joins across a tile border for hits within two pixels of it,
       registration on a hit in the two edge columns, and links to an entry from the other side.
     - ``+test=clusters``, ``+test=edges``
   * - DR-7
     - The edge decision depended on a first-hit time read from SRAM several cycles later, so the outcome depended
       on queue depth and split crossing clusters.
     - high
     - Every decision is made in ``hit_dispatch`` in arrival order from state in flops. ``T_JOIN`` applies only at
       an edge, where the entry keeps its time stamp in flops.
     - ``+test=edges``, mutants on ``hit_dispatch``
   * - DR-8
     - Builders, dispatch and merge needed 0.67 mm2 in a channel of 0.57 mm2 (117 % density), and 80 um stack
       channels left ``A_DOUT`` nets at 0.14 to 0.18 pF against 0.064 pF.
     - high
     - 160 um stack channels that hold the bank logic, dispatch and merge at the channel mouth, and regions planned
       at or below 65 %.
     - Floorplan check in CI, placed SRAM read paths
   * - DR-9
     - March C- on all twelve SRAMs at once draws about 90 mW against a functional peak of 40 to 55 mW, so BIST
       timing was signed at a supply the grid does not give.
     - medium
     - BIST in groups below the functional peak, now one SRAM at a time (DR-14).
     - BIST power against the workload's in the run record
   * - DR-10
     - A header before the 8,192 data beats made a frame longer than the 8,192 output cycles allow.
     - medium
     - No header. ``tx_first`` marks beat 0, and frame number and status stay in registers.
     - ``+test=frames``, ``+test=workload``
   * - DR-11
     - A record linked to an entry of the previous frame, or to an unrelated cluster with a distant time stamp,
       merging two electrons into one.
     - high
     - Links test the frame bit and ``T_JOIN`` like direct adds.
     - ``+test=edges``
   * - DR-12
     - A linked member closed early by a marker left its entry waiting for the other member, which then issued a
       second cluster, and a link could overflow the registering member's stale count.
     - high
     - Any member's close closes the entry and every member and issues one cluster. Links need both stale counts
       below 2.
     - ``+test=edges``, ``+test=frames``
   * - DR-13
     - A 2 x 2 cluster at a tile corner arriving as two diagonal pixels first opened two records, because neither H
       nor V was open.
     - high
     - The diagonal tile D joins the order of preference after H and V.
     - ``+test=clusters``
   * - DR-14
     - BIST in groups of four banks, and a zero sweep of all eight banks together, drew SRAM power above the
       functional peak that sizes the grid.
     - medium
     - BIST on one SRAM at a time and the sweep on one bank at a time. Their IR drop is an estimate.
     - ``+test=bist``, ``+test=resets``
   * - DR-15
     - Sizing the entries from crossing clusters alone left out clusters inside a stripe that touch the edge
       columns and register too, so 16 entries missed the bar at the former ``W_d``.
     - medium
     - ``W_d`` comes from the rate of every registering record with the Erlang loss formula.
     - ``model/budget.py``, ``+test=workload``
   * - DR-16
     - The east row drives 19 outputs with no IO supply pad on the row, with a ground bounce estimated above 1 V.
     - medium
     - An IOVDD and IOVSS pair in the middle of the east row, 0.67 V by the estimate in the specification.
     - Estimate only, no simulation
   * - DR-17
     - A four-pixel line across an edge (local columns 29, 30 and 31 of one stripe and 0 of the next) arriving
       from the far end, 32, 31, 30, 29. Pixels 31 and 30 go into the entry's direct sums, so pixel 29 finds no
       record, opens its own without an edge step, and the line counts as two electrons with ``SPLIT`` unchanged.
     - medium
     - None in this design. Direct adds reach two columns from the edge, so a cluster wider than three columns on
       one side can split uncounted. The design workload has clusters of at most two columns, and the
       specification states the limit.
     - ``model/gansu_model.py --self-test`` (wide crossing case)
   * - DR-18
     - The planned floorplan puts the cluster SRAMs in two rows of two beside the histogram stacks. SRAMs block
       Metal1 to Metal4 and Metal5 runs east-west, so north-south wires cross those rows only in the gaps between
       macros. Global routing overflowed there by 7 with 20 um halos (run groute_01) and by 33 with 40 um halos
       (run place_05).
     - high
     - The cluster SRAMs stand in facing pairs in the west corners around 300 um builder channels, which leaves a
       free column about 440 um wide between them and the stacks. Halos away from the pins are 40 um.
     - Global route without overflow (run groute_03, ``Total wire overflow: 0``), the floorplan check in CI.
   * - DR-19
     - The test and status pins of the clk domain (``scan_out[0]``, ``scan_out[1]``, ``bist_done``,
       ``bist_fail``) have 20% of the 8.333 ns period outside the chip, counted from the clock pin. Inside, the
       tree reaches the registers about 3.3 ns after the pin at the slow corner, the register's clock to output
       takes about 0.7 ns and a 16 mA output pad into 5 pF about 3.2 ns, which leaves nothing of the 6.4 ns for
       the wire: sign-off of run route_03 gives -2.62 ns at ``scan_out[1]``.
     - medium
     - The scan outputs are held low outside shift, and each chain ends on a register beside its pad. The
       ``bist_done`` and ``bist_fail`` registers sit beside their pads on a branch from the clock pad, listed as
       registers clocked apart for pin timing, and from 86306da each drives its pad alone as an ``sdfrbpq_2``.
       Where the placer leaves such a register short of its budget, the closure stage puts a strong buffer
       beside it to drive the pad. The release run rel3 meets all four outputs (+0.426 ns at ``bist_fail``, the
       worst); x5h, on x4's placement, had missed ``bist_done`` by 0.640 ns.
     - Sign-off slack items ``output_setup`` in func and bist, records route_03, route_11, route_12,
       release_01 (run rel1) and release_02 (run rel3)
   * - DR-20
     - At the design window ``W_d`` with a quarter of the clusters crossing a stripe edge, the tiles beside the
       edges often hold an open record that is already an edge entry's member. A crossing cluster's far-side
       hit joins that older record (rule 2), and a member is never offered to the edge again, so the near half
       leaves as a cluster of its own and the far half adds to the older one. In the reference model of the
       stated-mix run, 578 of 1,467 crossing clusters (39.4%) left as more than one cluster, and 152 of 3,202
       clusters inside a stripe (4.7%); the split counter counts none of them, and the bar on split clusters is
       met (2 of 1,713 registering records).
     - high
     - Release 1.1 retires the member: a hit in edge columns whose own tile holds a member of an entry whose time
       stamp is beyond ``T_JOIN`` closes that record early and goes on as if the tile were free, and passes over
       such a member in V (specification, Decisions). The review of that change found DR-21 to DR-24. The model
       of the stated-mix run then leaves 13 of 1,467 crossing clusters (0.89%) and 139 of 3,200 clusters inside a
       stripe (4.3%) in parts.
     - Bench run ``mix``, which fails when crossing clusters leave in parts more often than clusters inside a
       stripe (it failed on release 1.0's RTL and passes in the release run rel3, record release_02), and the
       model's self-test
   * - DR-21
     - The reference model freed an entry at its close, while ``boundary_merge`` frees it 7 cycles later. A retire
       at a full edge is followed at once by the edge step on the same edge, which in the model registered into
       the entry just closed, and in the RTL found the edge full and counted ``SPLIT``.
     - medium
     - The model holds a closed entry until the eighth cycle after its close, and every close, timed or not, marks
       the free time that the generator treats as doubtful.
     - Bench runs ``edges`` (overload) and ``mix``, against the model
   * - DR-22
     - With the entry's time stamp taken from its registering hit, a hit in column 28 or 29 of a new cluster joins
       an older member, and the cluster's next hit in an edge column retires that member, so the first pixel of
       the new cluster is counted with the old one: hits (40, 31) and (40, 32) at time stamp 100, then (41, 29)
       and (41, 30) at 200, gave 2 electrons at (40, 31) and 1 at (41, 30), 3 for 2.
     - medium
     - The entry's time stamp follows its latest hit: registration, link, a join of a member in the hit's own
       tile or V, and a direct add all set it. The case above then gives one cluster of 2 electrons, a pile-up as
       inside a stripe. The field holds no new flop, and it runs on the free-running clock with an enable.
     - Model self-test (member join renews entry), bench run ``mix``
   * - DR-23
     - ``STALE_FULL`` was defined as links refused for a full stale count, but a retire refused for the same
       reason also counts, and the decision steps and the stale-count argument did not name the retire. Hits at
       (1, 31) with time stamps 100, 300, 500 and 700, 10 cycles apart behind a live queue head, count
       ``STALE_FULL`` once with no link refused.
     - medium
     - The interface defines ``STALE_FULL`` for both, counted once per hit. Step 1 makes the retire a condition of
       the join, the stale-count argument covers retires, and the interface's concurrent requests name a retire
       and a reopening in one decision.
     - Model self-test (retire refused at a full stale count), bench run ``edges`` (the same hits)
   * - DR-24
     - The design window was derived with an entry held for ``W`` + 5 cycles, but a registration can take a closed
       entry only from the eighth cycle after its close, so at ``W`` = 491 the entries offer 8.93 erlang and lose
       1.05 % in the Erlang model, above the 1 % bar.
     - medium
     - ``W_d`` is 488, the reset value of ``WINDOW``, with an entry held for ``W`` + 8 cycles (8.86 erlang, 0.99 %).
     - ``python3 model/budget.py``, bench runs ``workload`` and ``mix`` at 488
   * - DR-25
     - With ``clk`` stopped after ``rst_n`` rises, an SPI write made before ``reg_file`` leaves reset is applied
       once the core runs after an odd number of writes (``E_SINGLE`` reads 21 after one write of 21), because
       ``spi_slave`` left reset with ``rst_n`` and ``reg_file`` two ``clk`` edges later.
     - high
     - ``spi_slave`` takes the core reset. A transaction counts from the third rising ``clk`` edge after ``rst_n``
       rises (interface, Resets at the ports).
     - ``+test=spi``
   * - DR-26
     - A core reset or BIST entry in the middle of a frame cleared ``out_framer``'s output registers at any
       ``clk`` edge, so ``tx_valid`` could fall at an edge that lowers ``tx_clk``, on an untimed clear-to-output
       path that reaches the pins one ``clk`` period later than any timed change.
     - high
     - The output registers keep only the core reset as their asynchronous clear and take the pipeline reset at
       the launch edge.
     - ``+test=resets`` (core reset and BIST entry at both ``tx_clk`` phases)
   * - DR-27
     - ``spi_cs_n`` may rise 0 ns after edge 32 and clears the registers that feed the write capture, but the
       timer follows no clear-to-output arc, so that hold path was not timed.
     - medium
     - The project's clear-arc check times it in every mode and corner, and the hold stage adds delay cells
       after the ``spi_cs_n`` pad if it falls below the hold margin. The release run rel3 meets it by +0.156 ns
       at worst (fast corner), with no delay cell.
     - ``make check-clear`` (run rel3)
