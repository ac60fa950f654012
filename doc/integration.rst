===========================
Gansu-ROC integration notes
===========================

One Gansu-ROC sits behind each 128 x 128-pixel sensor tile, and a camera head carries four. The pixel chip drives
the receive link and its forwarded clock into the west pads, and the east pads drive the output link with its own
forwarded clock. The SPI port, reset, test and BIST pins are on the south pads, and the core clock enters on the
north row. Pad positions and cells are listed in the Gansu-ROC pinout, and port budgets, link formats and
registers in the Gansu-ROC interface. Figures that come from a run name it. The release run rel3 built the final
database of release 1.1 and signed it off (record release_02).

Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 10 14 28 48

   * - Net
     - Pads
     - Range
     - Feeds
   * - VDD
     - 5
     - 1.2 V, 1.08 V to 1.32 V
     - Core logic, SRAMs and the core side of every pad cell.
   * - VSS
     - 5
     -
     - Core ground.
   * - IOVDD
     - 3
     - 3.3 V, 3.0 V to 3.6 V
     - The pad side of every pad cell, with the output drivers.
   * - IOVSS
     - 3
     -
     - Pad ground.

The ranges are those of the corners at which timing is checked: slow (1.08 V, 3.0 V, 125 C), typical (1.2 V,
3.3 V, 25 C) and fast (1.32 V, 3.6 V, -40 C). Core VDD and VSS have two pads each on the north and south rows, in
their west halves, and one each in the middle of the east row. One IOVDD and IOVSS pair stands on each of the
north, south and east rows. The core grid takes its current only from the ten core pads. Over the full-rate part
of the workload testbench run, power analysis gives 87.14 mW at the typical corner, and the static drop is
0.724 % on VDD and 0.734 % on VSS against the specification's 1.6 % (run rel3).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 64

   * - Clock
     - Pad row
     - Frequency
     - Source
   * - ``clk``
     - north
     - 120 MHz
     - From the board. Runs the core, ``reg_file``, ``mbist_ctrl`` and the read side of the receive FIFO.
   * - ``rx_clk``
     - west
     - 100 MHz
     - Forwarded by the pixel chip with ``rx_data``, ``rx_valid`` and ``rx_first``.
   * - ``spi_sck``
     - south
     - 25 MHz at most
     - SPI master. Runs only while ``spi_cs_n`` is low and is low while idle.
   * - ``tx_clk``
     - east
     - 60 MHz
     - Output. ``clk`` divided by two in ``out_framer``, forwarded with ``tx_data``, ``tx_valid`` and
       ``tx_first``.

The three input clocks are asynchronous to each other, and no phase relation between them is needed. In scan
shift each of ``clk``, ``rx_clk`` and ``spi_sck`` is a 20 MHz tester clock. Memory BIST runs on ``clk`` at
120 MHz.

Board loads and edges
=====================

Every timing figure of the chip assumes 5 pF on every output pin and a 1 ns edge at every input pin. All outputs
use ``sg13g2_IOPadOut16mA``. The kit's Liberty gives this pad a maximum load of 2.10 pF at the slow corner, 4.21 pF
at the typical corner and 6.50 pF at the fast corner, so the 5 pF board load lies above the pad's own limit at the
slow and typical corners. Its delay tables reach 15 pF, and the output timing at 5 pF is read from them. Timing
was checked at 5 pF only. The output link counts only the skew between ``tx_clk`` and its data, so their board
loads should match.

Output switching on the east row
--------------------------------

This is the specification's estimate (Power grid), from the kit's Liberty and the pinout, not a simulation. The
output link changes its data at the rising edge of ``tx_clk``. At the fast corner (3.6 V) a 16 mA pad into 5 pF
has a 0.94 ns fall and a 0.98 ns rise (10 % to 90 %), and the peak rate of change of each output's current is
taken as 1.6 x 3.6 V x 5 pF divided by the square of the edge time, 32.7 mA/ns per falling and 30.1 mA/ns per
rising output.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Worst edge
     - Rate
     - Return
     - Bounce or droop
   * - 17 falling: the 16 ``tx_data`` bits, and ``tx_first`` after beat 0 or ``tx_valid`` after the last beat
     - 0.555 A/ns
     - IOVSS
     - 0.56 V
   * - 19 rising at beat 0: the 16 ``tx_data`` bits, ``tx_valid``, ``tx_first`` and ``tx_clk``
     - 0.572 A/ns
     - IOVDD
     - 0.57 V

``tx_valid`` and ``tx_first`` never fall on the same edge. The estimate takes 3 nH of bond wire and package for each
IO supply pad and shares the current equally between the three IO pairs, 1 nH on each return. The east row's pair
stands in the middle of the row, and the other two at the east ends of the north and south rows, 1.5 to 1.8 mm from
it along the pad ring. The sharing holds only if the IO supply rails of the ring add an inductance over that length
that is small against 3 nH, and that inductance was not estimated. With that sharing, a quiet low output stays
below a receiver's 0.8 V input low level. The data settle long before the receiver samples them, one ``tx_clk``
period later, but ``tx_clk`` switches in the same instant, and its edge at the receiver is where the noise matters.
The link should be simulated with the package and board model before it is run at full rate.

Power-up and reset
==================

The project sets no order between VDD and IOVDD, and none was checked. Power-up follows these steps.

#. Hold ``rst_n`` low and ``spi_cs_n`` high while the supplies ramp. Every flop that ``rst_n`` reaches clears
   asynchronously, so no clock has to run. The output link, ``tx_clk``, ``spi_miso``, ``bist_done`` and
   ``bist_fail`` are 0.
#. Once the supplies are in range, keep ``rst_n`` low for at least 20 ns more, with ``spi_cs_n`` high from 40 ns
   before the rising edge of ``rst_n`` to 40 ns after it.
#. Start ``clk`` and ``rx_clk``, before or after ``rst_n`` rises. Each domain leaves reset two edges of its own
   clock after ``rst_n`` rises. ``tx_clk`` first rises at the third rising ``clk`` edge. The SPI port takes a
   transaction whose ``spi_cs_n`` falls 40 ns or more after ``rst_n`` rises and after the third rising ``clk`` edge
   after it. One that ends before the second rising ``clk`` edge is ignored, and a read returns 0.
#. SRAM contents are random at power-up, so the core first writes zero to the eight histogram banks. This zero
   sweep takes 4,096 ``clk`` cycles (34.1 us), and ``STATUS`` reads 0x0001 while it runs. The FIFO is not read
   during the sweep, so hits sent then fill it and are then dropped and counted in ``FIFO_DROP``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum length
     - First transfer accepted after it
   * - ``rst_n`` low
     - 20 ns, with ``spi_cs_n`` high as above
     - A beat at the fourth rising ``rx_clk`` edge. Beats at the first two rising edges are ignored, and one at
       the third may be taken or ignored. An SPI transaction whose ``spi_cs_n`` falls 40 ns or more after ``rst_n``
       rises and after the third rising ``clk`` edge after it. One that ends before the second rising ``clk`` edge
       is ignored, and a read returns 0. A write in between is taken or ignored, and a read in between may return a
       wrong value. Hits are read from the FIFO after the zero sweep.
   * - ``CTRL.rx_reset``
     - Four ``rx_clk`` periods (40 ns)
     - A beat 100 ns after edge 32 of the write that clears the bit.
   * - ``CTRL.core_reset``
     - Four ``rx_clk`` periods (40 ns)
     - A beat 100 ns after edge 32 of the write that clears the bit. Hits are read after the zero sweep.
   * - ``spi_cs_n`` high
     - 40 ns between transactions
     - The first rising ``spi_sck`` edge, at least 24 ns after ``spi_cs_n`` falls.
   * - ``bist_mode`` high
     - The whole BIST run
     - A beat 200 ns after ``bist_mode`` falls. Hits are read after the zero sweep.

A soft reset bit is set and cleared by two SPI writes, which are at least one transaction (1.28 us) apart, so
software always meets its minimum length. What each reset clears is given in the specification (Resets).

Setup and frames over SPI
=========================

SPI runs in mode 0, most significant bit first, with 32 rising edges per transaction. The word shifted in on
``spi_mosi`` holds R/W (1 for read) in bit 31, the register address in bits 30 to 24, a turnaround in bits 23 to 16
and the write data in bits 15 to 0. A read returns its data on ``spi_miso`` in the last 16 edges. A transaction at
25 MHz takes 1.28 us.

.. list-table::
   :header-rows: 1
   :widths: 6 40 18 36

   * - Step
     - Action
     - Word on ``spi_mosi``
     - Expected
   * - 1
     - Read ``ID`` (0x00)
     - 0x8000_0000
     - 0x4752
   * - 2
     - Read ``STATUS`` (0x07) until bit 0 is 0
     - 0x8700_0000
     - Zero sweep finished
   * - 3
     - Write ``WINDOW`` (0x02), for example 488 ``clk`` cycles
     - 0x0200_01E8
     -
   * - 4
     - Write ``T_JOIN`` (0x03), for example 4 ticks
     - 0x0300_0004
     -
   * - 5
     - Write ``E_SINGLE`` (0x04), for example 64
     - 0x0400_0040
     -
   * - 6
     - Start hits and frame markers on the receive link
     -
     -

The values shown are the reset values, so steps 3 to 5 can be left out when they suit. ``WINDOW`` is written only
while no cluster record is open, either before the pixel chip sends hits or while ``CTRL.core_reset`` is set
(write 0x0100_0002, then the new window, then 0x0100_0000, and wait for the zero sweep).

Frames are delimited by the pixel chip's frame markers. Each accepted marker ends the current frame, and its
histogram streams out on the output link as 8,192 beats (16,384 ``clk`` cycles, 136.5 us) with ``tx_first`` on the
first beat. ``tx_first`` follows the marker by at most ``W`` + 40 ``clk`` cycles when the FIFO is otherwise empty
and no readout is pending. The stream carries no header, and ``FRAME_OUT`` (0x06) holds the number of the frame
being sent. A marker that arrives while a readout is pending or streaming is ignored and counted in
``MARKER_IGN``, so the pixel chip spaces its markers by more than the readout time plus that latency. While frames
run, the counters at 0x10 to 0x17 and ``STATUS`` can be read at any time.

Counts at the stripe edges
==========================

A hit in the two columns beside a stripe edge closes an older record of its tile once no hit has reached that
record's edge entry within ``T_JOIN`` ticks, and the new cluster starts a record of its own. Clusters beside an edge
are therefore counted one by one more often than inside a stripe. In the stated-mix run at ``W_d``, ``CLUSTERS``
counts 5,073 clusters, and 13 of 1,467 crossing clusters leave in parts. ``STALE_FULL`` also counts an edge hit
that joins an older record because the tile's stale count is full.

``T_JOIN`` decides both joins across an edge and these closes. A larger ``T_JOIN`` joins more clusters across an
edge by pile-up and closes fewer records early, and at 512 ticks or more no record is closed so. ``W_d`` is 488
cycles, because an entry is free for a new registration 8 cycles after its close.

Memory BIST
===========

BIST runs March C- on the twelve SRAMs one at a time, driven by ``clk`` at 120 MHz.

#. Set ``test_mode`` and ``scan_en`` low, run ``clk``, and pulse ``rst_n`` low for at least 20 ns.
#. Raise ``bist_mode``. It is synchronized inside, and within three ``clk`` cycles the core and receive logic
   enter reset. Beats on the receive link are ignored from then on, and SPI keeps working.
#. Wait for ``bist_done`` to rise. In the zero-delay simulation of the final netlist of run rel3 it rose 51,260
   ``clk`` cycles (427.2 us at 120 MHz) after ``bist_mode``, of which 51,200 are SRAM accesses.
#. Read ``bist_fail``. It is 0 when every SRAM passed and 1 when any comparison failed. ``BIST_PASS`` (0x08) holds
   one pass bit per SRAM (bits 3 to 0 for the cluster SRAMs, 7 to 4 for banks A0 to A3, 11 to 8 for banks B0 to
   B3), and reads 0x0FFF when all pass. ``STATUS`` bits 3, 4 and 5 show BIST active, done and failed.
#. Lower ``bist_mode``. ``bist_done`` and ``bist_fail`` return to 0, and the core leaves reset through the zero
   sweep. ``BIST_PASS`` keeps its value until ``rst_n`` or the start of the next BIST run.

``bist_done`` and ``bist_fail`` meet their output budget of 20 % of the ``clk`` period at every corner (+0.426 ns
at worst at the slow corner, run rel3). In rel3's simulation all twelve SRAMs passed (``BIST_PASS`` 0xFFF, ``bist_fail``
0).

Scan
====

Scan has four chains, each shifted on its own clock pin.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 16 36

   * - Chain
     - Input
     - Output
     - Clock pin
     - Flops (run rel3)
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 7,609
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 7,640
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``rx_clk``
     - 681
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``spi_sck``
     - 65

#. Set ``test_mode`` high and keep it static. It bypasses every reset synchronizer, so that ``rst_n`` reaches
   every flop directly, and ``rst_n`` must stay high while shifting.
#. Set ``scan_en`` high, which opens every clock gate and selects the scan path. Keep ``bist_mode`` low.
#. Shift at 20 MHz, one clock at a time with the other clocks stopped. ``scan_in`` may change at a rising edge of
   its chain's clock and must be stable within 10 ns of it, and ``scan_out`` is valid from 10 ns before the next
   rising edge. A bit reaches ``scan_out`` after as many edges as its chain has flops.

In the simulation of the final netlist of run rel3 (record release_02), a pattern shifted through each chain
appeared at its output after exactly the chain's length, with no mismatch. Only shift was simulated. Capture
cycles and test patterns are not part of the design data.

Known limits
============

Release 1.1 meets setup and hold in every mode at the slow, typical and fast corners, the output budgets, slew,
load, clock-pin slew, port skew, static drop, DRC and LVS (run rel3). The limits of the chip lie elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Area
     - Limit
   * - Core speed
     - Setup at the slow corner (1.08 V, 125 C) is met by 0.121 ns at 120 MHz, in a record builder. A faster
       ``clk`` is not timed.
   * - Crossing clusters
     - At the design window with a quarter of the clusters crossing a stripe edge, 0.89 % of the crossing
       clusters leave as more than one cluster in the reference model, against 4.5 % of the clusters of two or
       more pixels inside a stripe, which leave in parts when one of their tiles holds an older record (Counts at
       the stripe edges).
   * - Output switching
     - The ground bounce of the east row is estimated at 0.56 V (Output switching on the east row) and is not
       simulated.
