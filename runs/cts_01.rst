Clock tree on the placed chip (6_cts)
=====================================

The scripts of this run are in the commit after 39629ae that adds the clock-tree and routing stages.

Run: ``taskset -c 8-11 make -f flow/flow.mk -o build/flow/5_place.odb build/flow/6_cts.odb``
(4 threads, 4 min 35 s the first time, 3 min 58 s the second). The placed database was taken as it
stood, from the netlist synthesized before the current edits to hit_dispatch.

The tree was built by ``clock_tree_synthesis`` with leaf clusters of 8 sinks (60 um), a buffer every
100 um and buf_4 to buf_16, with the 24 SRAM clock pins taken off ``core_clk`` first and hung on the
nearest ungated leaf with room afterwards (33 to 155 um from its driver, no leaf above 8 sinks).
The tool's own lines::

  [INFO CTS-0011]  Clock net "core_clk" for macros has 378 sinks.
  [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 4605 sinks.
  Clock net "core_clk_regs"  Sinks 5008  Leaf buffers 721  Path depth 18 - 19
  Clock net "core_rx_clk"    Sinks 700   Leaf buffers 92   Path depth 7 - 8   Average sink wire length 2370.85 um
  Clock net "core_spi_sck"   Sinks 80    Leaf buffers 0    Path depth 2 - 2
  [INFO RSZ-0032] Inserted 1640 hold buffers.

The tree builder counts the 378 clock gates as macro sinks and balances them on a tree of their own,
so a gate's clock pin arrives about 1.3 ns before its registers' (report_clock_skew pairs a 3.82 ns
register with a 2.47 ns gate). The clock gating checks on dispatch's edge-table gates are now among the
worst setup paths. The rx_clk tree spans the die because the FIFO storage was placed beside its reader,
not beside the west pads, so the receive tree is not short.

First run, one-corner reports: hold at the forwarded outputs read -4.339 ns (slow) and -2.052 ns (fast).
Placement repair had left the tx_clk divider (sdfrbpq_1, 1.10 ns clock to output) driving its pad
through buf_1, buf_1 and buf_2, so tx_clk reached its pad at 11.33 ns against 6.87 ns for tx_data[9],
which a buf_16 drives. Fix: clock.tcl now removes that chain, upsizes the divider to sdfrbpq_2 and
feeds the pad from one buf_16, as the data pads are fed. The buffer was first put at the pad and then
beside the divider; neither closed the gap, because the divider sits far from the east pads and the
long wire stays on one side or the other (table below). The divider has to be placed beside the
tx_clk pad, which is a placement change.

==========================================  ==============  ============
func, repair session (both corners)         after the tree  after repair
==========================================  ==============  ============
setup worst, slow                           -5.425 ns       -5.121 ns
setup total, slow                           -10,852 ns      -10,352 ns
hold worst, slow                            -0.727 ns       0.059 ns
hold worst, fast                            -0.376 ns       -0.004 ns
==========================================  ==============  ============

Register clock arrival in ns (func, one corner a session, from 6_cts_func_CORNER_clocks.txt):

================  ======  =========  =====  =====  =====  ======
clock             corner  registers  min    mean   max    spread
================  ======  =========  =====  =====  =====  ======
clk               slow    14,637     3.086  3.388  3.854  0.768
clk               fast    14,637     1.589  1.796  2.200  0.611
clk, SRAM pins    slow    12         3.276  3.392  3.521  0.246
clk, SRAM pins    fast    12         1.698  1.799  1.917  0.219
rx_clk            slow    681        1.820  1.955  2.129  0.309
rx_clk            fast    681        1.024  1.093  1.232  0.208
spi_sck           slow    65         1.419  1.434  1.450  0.031
spi_sck           fast    65         0.827  0.841  0.856  0.029
================  ======  =========  =====  =====  =====  ======

Hold at tx_data[9] (the worst forwarded output), one corner a session:

===============================================  ============  ======  ======
tx_clk drive                                     pad arrival   slow    fast
===============================================  ============  ======  ======
placement's buf_1, buf_1, buf_2 chain            11.33 ns      -4.339  -2.052
sdfrbpq_2 divider, buf_16 at the pad             9.11 ns       -2.119  -1.246
sdfrbpq_2 divider, buf_16 beside it (as saved)   9.21 ns       -2.224  -1.536
===============================================  ============  ======  ======

Slack in ns of the saved database, one mode and corner a session (6_cts_MODE_CORNER.summary); every
hold miss is at the forwarded outputs, and the worst other hold endpoint is -0.004 ns (fast):

=====  ======  ======  =======  =======
mode   corner  setup   setup    hold
               worst   total    worst
=====  ======  ======  =======  =======
func   slow    -5.121  -10,295  -2.224
func   fast    0.962   0        -1.536
shift  slow    29.961  0        -2.224
shift  fast    30.129  0        -1.536
bist   slow    -5.121  -10,295  -2.224
bist   fast    0.962   0        -1.536
=====  ======  ======  =======  =======

Not done: setup is bounded (4 passes, no last gasp) until hit_dispatch is pipelined. The clk spread of
0.77 ns exceeds what the port-register rule allows only if port registers sit at its ends, which was
not checked here. The gated-branch imbalance is left as it is.
