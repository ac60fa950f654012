================
Gansu-ROC pinout
================

Gansu-ROC has 73 pads, 57 for signals and 16 for supplies, in one ring of IHP SG13G2 pad cells, with 4 corner cells
(``sg13g2_Corner``) and filler cells in the gaps. Core VDD and VSS feed the core logic and SRAMs, and IOVDD and
IOVSS feed the pad drivers. Every pad has a 70 x 70 um bond pad (``bondpad_70x70``, top layer TopMetal2) at its
outer edge.

Pads are numbered clockwise in top view, starting at the west end of the north row: the north row west to east, the
east row north to south, the south row east to west and the west row south to north. Coordinates are the centres of
the bond pads in um from the lower left corner of the die, whose outline is 3,528 x 2,940 um. Drive is the output
pad's rated current, and input and supply pads have none.

This document is generated and is not edited by hand. ``make pinout`` writes it from the flow's routed database
(``$(FLOW_OUT)/final.odb``) with the command

.. code-block:: text

   openroad -python -no_init -exit scripts/write_pinout.py DATABASE doc/pinout.rst

Pad rows
========

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 40

   * - Row
     - Pads
     - Signal pads
     - Supply pads
     - Smallest bond-pad pitch (um)
   * - north
     - 1 to 7
     - 1
     - 6
     - 80
   * - east
     - 8 to 30
     - 19
     - 4
     - 100
   * - south
     - 31 to 54
     - 18
     - 6
     - 120
   * - west
     - 55 to 73
     - 19
     - 0
     - 121

North row, west to east
=======================

.. list-table::
   :header-rows: 1
   :widths: 6 18 26 12 10 14 14

   * - Pad
     - Signal
     - Cell
     - Direction
     - Drive
     - X (um)
     - Y (um)
   * - 1
     - VDD
     - ``sg13g2_IOPadVdd``
     - power
     -
     - 500.0
     - 2835.0
   * - 2
     - VSS
     - ``sg13g2_IOPadVss``
     - ground
     -
     - 861.0
     - 2835.0
   * - 3
     - VDD
     - ``sg13g2_IOPadVdd``
     - power
     -
     - 1222.0
     - 2835.0
   * - 4
     - VSS
     - ``sg13g2_IOPadVss``
     - ground
     -
     - 1583.0
     - 2835.0
   * - 5
     - ``clk``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 2323.0
     - 2835.0
   * - 6
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - power
     -
     - 3088.0
     - 2835.0
   * - 7
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - ground
     -
     - 3168.0
     - 2835.0

East row, north to south
========================

.. list-table::
   :header-rows: 1
   :widths: 6 18 26 12 10 14 14

   * - Pad
     - Signal
     - Cell
     - Direction
     - Drive
     - X (um)
     - Y (um)
   * - 8
     - ``tx_first``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 2570.0
   * - 9
     - ``tx_valid``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 2470.0
   * - 10
     - ``tx_data[15]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 2370.0
   * - 11
     - ``tx_data[14]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 2270.0
   * - 12
     - ``tx_data[13]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 2170.0
   * - 13
     - ``tx_data[12]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 2070.0
   * - 14
     - ``tx_data[11]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 1970.0
   * - 15
     - ``tx_data[10]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 1870.0
   * - 16
     - ``tx_data[9]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 1770.0
   * - 17
     - ``tx_data[8]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 1670.0
   * - 18
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - ground
     -
     - 3423.0
     - 1570.0
   * - 19
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - power
     -
     - 3423.0
     - 1470.0
   * - 20
     - VSS
     - ``sg13g2_IOPadVss``
     - ground
     -
     - 3423.0
     - 1370.0
   * - 21
     - VDD
     - ``sg13g2_IOPadVdd``
     - power
     -
     - 3423.0
     - 1270.0
   * - 22
     - ``tx_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 1170.0
   * - 23
     - ``tx_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 1070.0
   * - 24
     - ``tx_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 970.0
   * - 25
     - ``tx_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 870.0
   * - 26
     - ``tx_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 770.0
   * - 27
     - ``tx_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 670.0
   * - 28
     - ``tx_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 570.0
   * - 29
     - ``tx_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 470.0
   * - 30
     - ``tx_clk``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 3423.0
     - 370.0

South row, east to west
=======================

.. list-table::
   :header-rows: 1
   :widths: 6 18 26 12 10 14 14

   * - Pad
     - Signal
     - Cell
     - Direction
     - Drive
     - X (um)
     - Y (um)
   * - 31
     - IOVSS
     - ``sg13g2_IOPadIOVss``
     - ground
     -
     - 3147.0
     - 105.0
   * - 32
     - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - power
     -
     - 3027.0
     - 105.0
   * - 33
     - ``bist_fail``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 2907.0
     - 105.0
   * - 34
     - ``bist_done``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 2786.0
     - 105.0
   * - 35
     - ``bist_mode``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 2666.0
     - 105.0
   * - 36
     - ``scan_out[3]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 2546.0
     - 105.0
   * - 37
     - ``scan_out[2]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 2425.0
     - 105.0
   * - 38
     - ``scan_out[1]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 2305.0
     - 105.0
   * - 39
     - ``scan_out[0]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 2185.0
     - 105.0
   * - 40
     - ``scan_in[3]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 2064.0
     - 105.0
   * - 41
     - ``scan_in[2]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 1944.0
     - 105.0
   * - 42
     - ``scan_in[1]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 1824.0
     - 105.0
   * - 43
     - ``scan_in[0]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 1703.0
     - 105.0
   * - 44
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 1583.0
     - 105.0
   * - 45
     - VSS
     - ``sg13g2_IOPadVss``
     - ground
     -
     - 1463.0
     - 105.0
   * - 46
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 1342.0
     - 105.0
   * - 47
     - VDD
     - ``sg13g2_IOPadVdd``
     - power
     -
     - 1222.0
     - 105.0
   * - 48
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 1102.0
     - 105.0
   * - 49
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - out
     - 16 mA
     - 981.0
     - 105.0
   * - 50
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 861.0
     - 105.0
   * - 51
     - VSS
     - ``sg13g2_IOPadVss``
     - ground
     -
     - 741.0
     - 105.0
   * - 52
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 620.0
     - 105.0
   * - 53
     - VDD
     - ``sg13g2_IOPadVdd``
     - power
     -
     - 500.0
     - 105.0
   * - 54
     - ``spi_sck``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 380.0
     - 105.0

West row, south to north
========================

.. list-table::
   :header-rows: 1
   :widths: 6 18 26 12 10 14 14

   * - Pad
     - Signal
     - Cell
     - Direction
     - Drive
     - X (um)
     - Y (um)
   * - 55
     - ``rx_clk``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 380.0
   * - 56
     - ``rx_data[0]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 501.0
   * - 57
     - ``rx_data[1]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 622.0
   * - 58
     - ``rx_data[2]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 743.0
   * - 59
     - ``rx_data[3]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 864.0
   * - 60
     - ``rx_data[4]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 985.0
   * - 61
     - ``rx_data[5]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 1106.0
   * - 62
     - ``rx_data[6]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 1227.0
   * - 63
     - ``rx_data[7]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 1348.0
   * - 64
     - ``rx_data[8]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 1470.0
   * - 65
     - ``rx_data[9]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 1591.0
   * - 66
     - ``rx_data[10]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 1712.0
   * - 67
     - ``rx_data[11]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 1833.0
   * - 68
     - ``rx_data[12]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 1954.0
   * - 69
     - ``rx_data[13]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 2075.0
   * - 70
     - ``rx_data[14]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 2196.0
   * - 71
     - ``rx_data[15]``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 2317.0
   * - 72
     - ``rx_valid``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 2438.0
   * - 73
     - ``rx_first``
     - ``sg13g2_IOPadIn``
     - in
     -
     - 105.0
     - 2559.0
