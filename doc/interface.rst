===================
Gansu-ROC interface
===================

Gansu-ROC takes hits from the pixel chip on the west pads, streams finished frame histograms out on the east pads,
and is set up and read over SPI on the south pads, where reset, test and BIST pins also sit. The core clock enters on
the north. Every timing figure is at the pins, with 5 pF on every output and 1 ns edges on every input. The order of the
pads in each row and the supply pads are given in the specification (Pads), and the bond-pad positions in the
Gansu-ROC pinout.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 11 22 35

   * - Side
     - Port
     - Dir
     - Clock
     - Budget
     - Function
   * - west
     - ``rx_clk``
     - in
     - 100 MHz
     -
     - Receive clock, forwarded with the data.
   * - west
     - ``rx_data[15:0]``
     - in
     - ``rx_clk``
     - input 1.0 to 4.5 ns
     - Beat data.
   * - west
     - ``rx_valid``
     - in
     - ``rx_clk``
     - input 1.0 to 4.5 ns
     - Beat present.
   * - west
     - ``rx_first``
     - in
     - ``rx_clk``
     - input 1.0 to 4.5 ns
     - First beat of a word.
   * - east
     - ``tx_clk``
     - out
     - 60 MHz
     -
     - ``clk`` divided by two, forwarded with the data.
   * - east
     - ``tx_data[15:0]``
     - out
     - ``tx_clk``
     - output 0 to 7.5 ns
     - Two pixel counts per beat.
   * - east
     - ``tx_valid``
     - out
     - ``tx_clk``
     - output 0 to 7.5 ns
     - High on every beat of a frame.
   * - east
     - ``tx_first``
     - out
     - ``tx_clk``
     - output 0 to 7.5 ns
     - High on the first beat of a frame.
   * - south
     - ``spi_sck``
     - in
     - 25 MHz
     -
     - SPI clock, low while idle.
   * - south
     - ``spi_cs_n``
     - in
     - ``spi_sck``
     - input 0 to 16 ns
     - SPI select, active low.
   * - south
     - ``spi_mosi``
     - in
     - ``spi_sck``
     - input 0 to 16 ns
     - SPI data in.
   * - south
     - ``spi_miso``
     - out
     - ``spi_sck``
     - output 0 to 16 ns
     - SPI data out.
   * - south
     - ``rst_n``
     - in
     - async
     -
     - Chip reset, active low.
   * - south
     - ``test_mode``
     - in
     - static
     -
     - Bypasses the reset synchronizers and derived resets for scan. Low in ``func`` and ``bist``.
   * - south
     - ``scan_en``
     - in
     - chain clock
     - 20 % of the period
     - Scan shift enable, opens clock gates.
   * - south
     - ``scan_in[3:0]``
     - in
     - chain clock
     - 20 % of the period
     - Scan chain inputs, one chain per pin as in the specification (Modes).
   * - south
     - ``scan_out[3:0]``
     - out
     - chain clock
     - 20 % of the period
     - Chain outputs, low while ``scan_en`` is low (Test and status outputs).
   * - south
     - ``bist_mode``
     - in
     - async
     -
     - Enters memory BIST while high.
   * - south
     - ``bist_done``
     - out
     - ``clk``
     - 20 % of the period
     - BIST finished, one ``clk`` cycle after ``STATUS`` bit 4.
   * - south
     - ``bist_fail``
     - out
     - ``clk``
     - 20 % of the period
     - BIST found an error, one ``clk`` cycle after ``STATUS`` bit 5.
   * - north
     - ``clk``
     - in
     - 120 MHz
     -
     - Core clock.

Receive link
============

A hit is a 32-bit word.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Content
   * - [31:25]
     - row
     - Pixel row, 0 to 127.
   * - [24:18]
     - column
     - Pixel column, 0 to 127.
   * - [17:8]
     - time stamp
     - Arrival time in pixel-chip ticks, modulo 1024.
   * - [7:0]
     - energy
     - Deposited energy. Zero marks a control word.

A word with zero energy is a frame marker, and its bits [31:18] hold the 14-bit frame number. Its bits [17:8] are
ignored. Each word is sent as two beats on rising edges of ``rx_clk``: bits [31:16] with ``rx_valid`` and
``rx_first`` high, then bits [15:0] with ``rx_valid`` high and ``rx_first`` low. Beats with ``rx_valid`` low are
idle and may stand anywhere, also between the two beats of a word. ``rx_first`` is ignored on idle beats.

Two beat errors discard a word and count in ``LINK_ERR``. A first beat while a first beat is held discards the held
one and keeps the new one. A second beat with no first beat held is discarded.

Words go into a FIFO of 16 places. A hit word that finds 15 places used is dropped and counted in ``FIFO_DROP``, so
one place stays free for a marker. A marker is dropped, and counted in ``FIFO_DROP``, only when it finds all 16
places used. With markers at least 64 words apart this can happen only while the FIFO is not being read, during a
zero sweep. At the full link rate of one word per two ``rx_clk`` periods the FIFO is drained as fast as it fills.

``rx_data``, ``rx_valid`` and ``rx_first`` change between 1.0 ns and 4.5 ns after a rising edge of ``rx_clk`` and
are captured on the next rising edge.

Output link
===========

A frame is 8,192 beats on consecutive rising edges of ``tx_clk``, with ``tx_valid`` high on all of them and
``tx_first`` high on beat 0 only. Beat ``k`` carries the count of pixel ``2k`` in ``tx_data[7:0]`` and of pixel
``2k + 1`` in ``tx_data[15:8]``, where pixel ``row*128 + col`` is in raster order. A count is the number of electrons
whose entry pixel was that pixel in the frame, saturated at 255. A frame lasts 16,384 ``clk`` cycles (136.5 us).
There is no header. The frame number of the frame being sent is ``FRAME_OUT``.

Between frames and while the core is in reset, ``tx_valid``, ``tx_first`` and ``tx_data`` are 0. ``tx_clk`` runs
whenever ``rst_n`` is high, also during core reset and BIST, and is low while ``rst_n`` is low. After ``rst_n``
rises, the two flops of the core reset synchronizer release the divider, and ``tx_clk`` first rises at the third
rising ``clk`` edge (in ``test_mode`` the synchronizer is bypassed and it rises at the first). Data change after
the rising edge of ``tx_clk`` and are sampled by the receiver on the next rising edge. They reach the pins no
earlier than ``tx_clk`` does and at least 7.5 ns before its next rising edge.

The frame that a marker ends starts once every cluster of it has been written. The latency bound from marker to
``tx_first`` is given in the specification (Latency).

Test and status outputs
=======================

``scan_out[i]`` is driven through an AND gate with ``scan_en`` from the last flop of scan chain ``i``, which is the
flop of that chain nearest the pad. While ``scan_en`` is low, as in ``func`` and ``bist``, the pin is held low.
While ``scan_en`` is high it carries the last flop of the chain and changes after the rising edge of the chain's
clock.

``bist_done`` and ``bist_fail`` are driven by pin registers of their own in ``gansu_core``, which copy the done and
fail flops of ``mbist_ctrl`` at every rising ``clk`` edge. ``STATUS`` bits 4 and 5 read those flops directly, so
each pin follows its ``STATUS`` bit one ``clk`` cycle later, when it rises at the end of a run and when it falls
after ``bist_mode`` falls. The pin registers are reset by ``rst_n`` and are 0 outside ``bist``. They are placed
beside their pads and clocked by a branch from the ``clk`` pad, off the clock tree, so that the pins meet 20 % of
the period.

.. begin registers

SPI transactions
================

SPI uses mode 0 (``spi_sck`` low while idle, data sampled on the rising edge), most significant bit first, 32 rising
edges per transaction while ``spi_cs_n`` is low.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Rising edges
     - Meaning
   * - 1
     - R/W, 1 for read.
   * - 2 to 8
     - Register address, bit 6 first.
   * - 9 to 16
     - Turnaround. ``spi_mosi`` is ignored.
   * - 17 to 32
     - Data, bit 15 first. A write samples ``spi_mosi``. A read shows D15 on ``spi_miso`` after edge 16, D14 after
       edge 17 and so on to D0 after edge 31, and the master samples on edges 17 to 32.

A write is applied after edge 32 and takes effect within 40 ns of it. A read returns the register's value at a
``clk`` edge between edges 8 and 16. ``spi_miso`` is 0 outside the data phase and while ``spi_cs_n`` is high. A
transaction cut short by ``spi_cs_n`` does nothing. Reads of unmapped addresses return 0, and writes to read-only or
unmapped addresses are ignored.

A word decided more than one ``clk`` cycle after a write of ``T_JOIN`` takes effect uses the new value, and one
within one cycle of it may use either. An edge entry, however, holds the time stamp ``u`` of its latest hit less the
``T_JOIN`` in force when that hit was taken from the FIFO. Until an entry whose latest hit was taken before the
write closes or takes a hit taken after it, a time stamp ``t`` is within ``T_JOIN`` of the entry when
``(t - u + T_old) mod 1024 <= 2*T_new``, with ``T_old`` and ``T_new`` the values before and after the write. A
cluster written to the histogram more than 15 ``clk`` cycles after a write of ``E_SINGLE`` takes effect is counted
with the new value, and one written within 15 cycles of it may be counted with either.

.. list-table:: SPI timing at the pins
   :header-rows: 1
   :widths: 60 20 20

   * - Parameter
     - Min
     - Max
   * - ``spi_sck`` period
     - 40 ns
     -
   * - ``spi_sck`` high or low time
     - 18 ns
     -
   * - ``spi_mosi`` valid after a rising edge, until the next rising edge
     -
     - 16 ns
   * - ``spi_mosi`` hold after the rising edge that samples it
     - 0 ns
     -
   * - ``spi_cs_n`` fall to the first rising edge
     - 24 ns
     -
   * - last rising edge to ``spi_cs_n`` rise
     - 0 ns
     -
   * - ``spi_cs_n`` high between transactions
     - 40 ns
     -
   * - ``spi_miso`` valid after a rising edge
     -
     - 24 ns
   * - ``spi_miso`` hold after the next rising edge
     - 0 ns
     -

Registers
=========

Registers are 16 bits wide. Bits outside a register's fields read 0 and are ignored when written. Read-write
registers are written only over SPI, and read-only registers only by the chip, so no register has two writers.

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 10 60

   * - Addr
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4752
     - Chip identifier.
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - [0] ``rx_reset``, [1] ``core_reset``. Level bits, the reset holds while the bit is 1.
   * - 0x02
     - ``WINDOW``
     - RW
     - 488
     - [9:0] coincidence window ``W`` in ``clk`` cycles. A value below 16 in [9:0] stores 16. The reset value is
       ``W_d``.
   * - 0x03
     - ``T_JOIN``
     - RW
     - 4
     - [9:0] time-stamp tolerance across a stripe edge, in ticks, against the time stamp of an entry's latest hit.
   * - 0x04
     - ``E_SINGLE``
     - RW
     - 64
     - [9:0] single-electron energy level L.
   * - 0x05
     - ``FRAME_CUR``
     - RO
     - 0
     - [13:0] number of the frame being accumulated, from the last accepted marker.
   * - 0x06
     - ``FRAME_OUT``
     - RO
     - 0
     - [13:0] number of the frame last ended, which is read out.
   * - 0x07
     - ``STATUS``
     - RO
     - 0x0001
     - [0] zero sweep running or waiting for the end of a core reset or BIST, [1] readout pending, [2] streaming,
       [3] BIST active, [4] BIST done, [5] BIST failed.
   * - 0x08
     - ``BIST_PASS``
     - RO
     - 0
     - [3:0] cluster SRAMs 0 to 3, [7:4] banks A0 to A3, [11:8] banks B0 to B3. Cleared when a BIST run starts
       and set at its end.
   * - 0x10
     - ``HITS``
     - RO
     - 0
     - Counter.
   * - 0x11
     - ``CLUSTERS``
     - RO
     - 0
     - Counter.
   * - 0x12
     - ``FIFO_DROP``
     - RO
     - 0
     - Counter, receive domain.
   * - 0x13
     - ``LINK_ERR``
     - RO
     - 0
     - Counter, receive domain.
   * - 0x14
     - ``SPLIT``
     - RO
     - 0
     - Counter.
   * - 0x15
     - ``QUEUE_FULL``
     - RO
     - 0
     - Counter.
   * - 0x16
     - ``STALE_FULL``
     - RO
     - 0
     - Counter.
   * - 0x17
     - ``MARKER_IGN``
     - RO
     - 0
     - Counter.

``STATUS`` reads 0x0001 after a reset because the zero sweep starts at once.

.. end registers

Counters
========

Counters are 16 bits and wrap. Each counts by one per event.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Counter
     - Counts
     - Cleared by
   * - ``HITS``
     - every hit word that ``hit_dispatch`` takes from the FIFO
     - core reset
   * - ``CLUSTERS``
     - every cluster count written to the histogram
     - core reset
   * - ``FIFO_DROP``
     - every hit word dropped at 15 places used, every marker dropped at 16
     - receive reset
   * - ``LINK_ERR``
     - every word discarded for a beat error
     - receive reset
   * - ``SPLIT``
     - every hit in an edge's columns that joins or opens a record that is not an edge member, when that edge has
       no entry for the record to link to and no free entry. A record counts once for each such hit, so one record
       can count more than once.
     - core reset
   * - ``QUEUE_FULL``
     - every live record closed because an open found its age queue full
     - core reset
   * - ``STALE_FULL``
     - every link refused because a stale count had reached 2, and every edge hit that joins its tile's member
       because the tile's stale count kept the member from being retired. A hit counts at most once.
     - core reset
   * - ``MARKER_IGN``
     - every marker that arrives while a readout is pending or streaming
     - core reset

The receive reset is ``rst_n``, ``CTRL.rx_reset``, a core reset or BIST. The core reset is ``rst_n``,
``CTRL.core_reset`` or BIST. The rules behind ``SPLIT``, ``QUEUE_FULL``, ``STALE_FULL`` and ``MARKER_IGN`` are in the
specification (Clustering).

Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Reset
     - During
     - First transfer accepted
   * - ``rst_n`` low
     - Beats and ``spi_sck`` edges ignored. Output link, ``spi_miso``, ``bist_done`` and ``bist_fail`` at 0.
     - A beat at the fourth rising ``rx_clk`` edge after ``rst_n`` rises. Beats at the first two rising edges are
       ignored, and one at the third may be taken or ignored. An SPI transaction whose ``spi_cs_n`` falls 40 ns or
       more after ``rst_n`` rises and after the third rising ``clk`` edge after it. One that ends before the second
       rising ``clk`` edge is ignored, and a read returns 0. A write in between is taken or ignored, and a read in
       between may return a wrong value. The FIFO is read after the zero sweep.
   * - ``CTRL.rx_reset``
     - Beats ignored, FIFO emptied, receive counters 0.
     - A beat 100 ns after edge 32 of the write that clears the bit.
   * - ``CTRL.core_reset``
     - As ``CTRL.rx_reset``, and the output link idle from the next rising ``tx_clk`` edge, also in the middle of
       a frame. Core counters,
       ``FRAME_CUR`` and ``FRAME_OUT`` read 0. SPI works.
     - A beat 100 ns after edge 32 of the write that clears the bit. The FIFO is read after the zero sweep.
   * - ``spi_cs_n`` high
     - ``spi_sck`` edges ignored.
     - The first rising edge after ``spi_cs_n`` falls, at least 24 ns later.
   * - ``bist_mode`` high
     - As ``CTRL.core_reset`` from at most three ``clk`` cycles after ``bist_mode`` rises, the output link from the
       rising ``tx_clk`` edge after that. SPI works.
     - A beat 200 ns after ``bist_mode`` falls. The FIFO is read after the zero sweep.

The minimum length of each reset is given in the specification (Resets).

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two hits into one record back to back
     - Both add. The accumulator forwards the first sum to the second, and the record holds both.
   * - A hit and the close of its record in one cycle
     - The close comes first. The hit opens a new record, because a record takes hits only at ages 0 to ``W - 1``.
       A close read right after a join of the same record takes the joined sum.
   * - A count into the word that readout is reading
     - Cannot happen. Readout starts only when every cluster of its frame is written, no later hit joins that
       frame, and markers are ignored until readout ends, so every count goes to the other buffer.
   * - An SPI write to a register that the chip updates in the same cycle
     - Cannot happen. No register has both writers.
   * - A write to ``WINDOW`` while records are open
     - The open records close against the new value, in opening order. Software changes ``WINDOW`` while no
       record is open, for a defined window.
   * - A marker with clusters open
     - The marker is accepted. Open records and entries of the old frame close at their deadlines, or early when a
       hit of the new frame lands in their tile. No hit after the marker joins them. The readout starts when the
       last of them is written.
   * - A marker during readout
     - Ignored and counted in ``MARKER_IGN``, also while the readout is pending. The frame bit, ``FRAME_CUR`` and
       ``FRAME_OUT`` keep their values, and later hits go to the current frame. Streaming ends one ``clk`` cycle
       after ``tx_valid`` falls at the end of the frame.
   * - A marker with the FIFO full
     - Written if at most 15 places are used. Dropped and counted in ``FIFO_DROP`` only if all 16 are used.
   * - A hit word with 15 places used
     - Dropped and counted in ``FIFO_DROP``.
   * - Reads of ``FIFO_DROP`` or ``LINK_ERR`` while they change
     - The counters are Gray-coded and synchronized, so a read returns the old or the new value, never a mix, at
       most four ``clk`` cycles old.
   * - ``rst_n`` during an SPI transaction
     - The transaction is lost. ``spi_cs_n`` is raised before ``rst_n`` rises, and the transaction is repeated.
   * - A soft reset or BIST during an SPI transaction
     - The transaction completes. Counters read during a core reset return 0.
   * - ``spi_cs_n`` high before edge 32
     - Nothing is written. A read stops.
   * - A hit that links a record to an entry, or adds into it, and the entry's close at a deadline
     - Cannot meet in one cycle. Deadlines are tested in the head cycle before each word decision, so the word
       sees the entry closing and neither links to it nor adds into it. Until it is free again, the entry is
       neither joinable nor free.
   * - An edge hit, the retire of its own tile and a new record in the same tile
     - All in one decision. The old record closes early with its entry, whose cluster goes to the old record's
       frame, and the hit opens the tile afresh and is offered to the edge. The closed entry cannot take the hit as
       a link or a direct add, and a registration can take its place from the eighth cycle after the close.
   * - A hit that joins a member or adds into an entry, and a lookup of that entry by the next word
     - The next word sees the entry's new time stamp, because words are decided two cycles apart and the entry
       takes the time stamp at the end of the deciding cycle.
   * - A retire of a tile whose queue entry is the head of a full age queue
     - The head is dropped as stale, not closed, so ``QUEUE_FULL`` does not count.
   * - BIST entry during traffic
     - Within three ``clk`` cycles the core and receive domains enter reset. Open records, entries and FIFO words
       are lost, a frame being streamed stops with ``tx_valid`` low, and beats are ignored. After ``bist_mode``
       falls, the zero sweep runs, the frame bit and frame numbers are 0, and traffic resumes.
