=========================
Release 1.1 (ECO of 1.0)
=========================

Release 1.1 fixes DR-20 of the design review as a functional ECO of release 1.0. The RTL, testbench, bench
inputs and reference model of release 1.0 stay in the tree, and eco/release_1_1.patch holds the change, which
``make eco-src`` applies to a copy in build/eco/src. The outline, pad ring, macro placement, power grid, clock
structure, constraints and locked limits are those of release 1.0.

The release run rel3 (``make eco-release`` on a clean clone, from 2ee82b4 to 5bfb645) built release 1.1 from
synthesis to the GDS with seal ring and fill, and every check of the sign-off command ran under the release bars::

    SIGNOFF PASS gansu_roc: 30 passed; not applicable: lock, rebuilt, levels, faults

Its figures are in the sections below; figures are at the slow corner in func unless stated.

Failing test first
==================

The stated-mix run now fails when crossing clusters leave in parts more often than clusters of two or more
pixels inside a stripe, both counted in the reference model that the frame check holds the chip to. On release
1.0's RTL and model (c8b6b65 with only the new bar, run bench_rel10) it failed::

    5887 clusters, 1467 crossing an edge (24.9 %)
    SPLIT 2 of 1713 registering records (0.12 %), model 2 (0.12 %), bar 1.00 %
    crossing clusters left split for want of an entry: 0 of 1467 (0.00 %, model), bar 1.00 %
    crossing clusters issued as more than one cluster: 578 of 1467 (39.40 %, model)
    clusters inside a stripe issued as more than one cluster: 152 of 3202 (4.75 %, model)
    ERROR at 351959.9 ns: crossing clusters leave split more often (578 of 1467) than clusters inside a stripe (152 of 3202)
    BENCH FAIL: 1 errors in mix

The bench input tests/cases/mix/share_missed.hex, the summary of the same run with no split cluster inside a
stripe, makes the check fail on the patched RTL too, and bar_missed.hex, with every crossing cluster refused an
entry, makes the bar on refused entries fail. The bar on ``SPLIT`` itself cannot be shown failing in this run,
because ``SPLIT`` is 0 in it. The edges run overloads the edges and counts 82.

Rule change
===========

Among the crossing clusters that left in parts on release 1.0, one side's hit always joined an older record
that was already an entry's member, while the other side's hit opened a record that registered an entry of its
own, in either order. Two candidates were tried in the model of the stated-mix run. Linking the new entry to the
member's entry keeps the pile-up but needs chains of entries, wider merged sums and a merge of several entries in
``boundary_merge``. Retiring the member, that is closing it early and taking the tile afresh, needs one more
early close in the dispatcher and no new datapath. With the member's entry time stamp taken from its registering
hit, the retire left 11 of 1,467 crossing clusters in parts against 156 of 3,202 inside a stripe, and with the
time stamp following the entry's latest hit (DR-22) 13 against 144. The specification (Clustering, Decisions,
and Design workload and edge entries, Retires and clusters left in parts) gives the rule, its bounds and the splits
that remain.

Review
======

The change of the specification and model was reviewed before the RTL, with concrete cases for a marker while
entries are linked, both members of an entry closing in one cycle, a full edge table, a queue-full close of a
member, ``WINDOW`` changed with records open, the stale-count bound and the counters. The faults found are DR-21 to
DR-23 of the review table. The review did not work each reset alone in mid-traffic, nor ``T_JOIN`` of 512 or
more. A recomputation of the design window during the fix found DR-24: an entry is free for a registration only
from the eighth cycle after its close, so ``W_d`` is 488 cycles, not 491.

Protocol models
===============

Both Murphi models follow the retire rule (Cluster record protocol check). ``make model`` on the patched copy
found no error: the message model explored 5,064,759 states in 70 s and the pipeline model 2,439,595 states in
123 s. The message model's window went from 3 to 4 cycles, because at 3 no linked member can be retired, and every
hit now carries one of the two time stamps. With the retire's stale-count test switched off, the pipeline model
overflows the stale count at a queue of 5 and 6 hits. At its own size it does not, and the test's counterexample is
kept as a switch of the model. A run with two entries per edge (33,777,055 states in 477 s), which reaches the
cases that keep a crossing cluster whole, and one with two markers also found no error. They are outside
``make model`` for their run time.

Function
========

On the patched copy the ten bench runs pass, with coverage and mutants, and ``make prove`` passes with its failing
case. A first mutant run (function_r1, on the RTL before the ``W_d`` change) left one control survivor at the
lookup's right-partner close (``addr == {right_row[cur_stripe], 3'd7}`` stuck at 0), which the mirrored deadline
sweep of the edges run now catches. In the CI run of 4e5d851 the draw holds six mutants of the new logic, four of
them in the control list (the vertical and own-tile member flags of the lookup, the queue-full evict's dead head
after an early close of its tile, which a retire now also makes, and that right-partner close), and the bench caught
all six. The only survivor is release 1.0's known one in the SPI toggle synchronizer. Eight mutations of the new
logic, made by hand and run through the clusters, edges, mix, workload and frames runs, are each caught by at least
one run:

.. list-table:: Mutations of the retire logic
   :header-rows: 1
   :widths: 40 60

   * - Mutation
     - Runs that fail
   * - retire never taken
     - mix, workload, frames
   * - V never passed over
     - edges, mix, workload, frames
   * - no time stamp on member joins and direct adds
     - mix, workload, frames
   * - retire also at a full stale count
     - workload
   * - refused retire not counted in ``STALE_FULL``
     - edges, workload
   * - no time stamp on links
     - edges
   * - beyond ``T_JOIN`` read as within
     - clusters, edges, mix, workload, frames
   * - retired cluster sent to the other frame
     - edges, mix, workload, frames

The project's four-state check passes on the patched RTL and on x11b's synthesized netlist, which is rel2's (0
unknown samples at the control outputs after reset, ``make eco-check-fourstate``).

In the stated-mix run at ``W_d`` = 488, 13 of 1,467 crossing clusters (0.89 %) and 139 of 3,200 clusters inside
a stripe (4.3 %) leave in parts, ``SPLIT`` is 0 of 1,851 registering records, and the throughput is 416.58 hits
per 1,000 cycles in the workload run and 416.57 in the stated-mix run (run bench_r3).

Layout
======

The flow of release 1.0 runs unchanged on the patched copy, at 4 threads and 8 routing threads as in rel1.

Run x11a took the RTL of the retire rule through the clock tree. Synthesis gave 81,224 cells and 15,993 scan flops
against rel1's 78,985 and 15,958. ``hit_dispatch`` with its trackers and edge tables grew by 2,133 cells and 35
flops, mostly the enables of the 480 time-stamp flops of the edge entries and the lookup's retire and pass-over
terms. The placed design fills 54.7 % of the core. After the tree the slow corner missed setup by 1.225 ns (total
-254.4 ns), against -0.024 ns for rel1 at the same stage, and every path of the 400 worst began at the edge
table's ``link_select_q``::

     -1.225  u_table.link_select_q[8] -> g_stripe[0].u_tracker.g_row[12].u_gate.u_cell/GATE
     -1.130  u_table.link_select_q[8] -> g_stripe[0].u_tracker.g_row[28].g_right.stale_q[0]

These are the head steps after a link. The table read the linked entry's row and side through ``link_select_q``
in the head cycle, and the result chose the partner that a deadline closes and so the trackers' row gates. In
x11a's placement the table stands at x = 966 um and the trackers at x = 2,420 to 2,880 um, and a ``nand4_1`` of the
read drove a 600 um wire in 1.65 ns. Release 1.0 had the same read, and its placement put the two closer. The fix
reads the row and side in the decision itself, for both picks of the link search, which come from registers, and
registers them, so the head steps start from flops again. Run x11b repeats the flow with it.

Run x11b, with the fix, compares with rel1 as follows (func mode, placement with ideal clocks).

.. list-table:: Runs x11b and rel1 to the global route, slow corner (ns)
   :header-rows: 1

   * - Stage
     - rel1
     - x11b
   * - Synthesis, cells and flops
     - 78,985 and 15,958
     - 80,833 and 15,995
   * - ``hit_dispatch`` with trackers and edge tables, cells and flops
     - 50,162 and 7,822
     - 51,876 and 7,859
   * - Placed, setup after the placer's repair
     - +0.111
     - +0.068
   * - Clock tree, setup and hold after repair
     - -0.024 and +0.050
     - +0.140 and +0.050
   * - Global route, overflow
     - 0
     - 0
   * - Global route, setup after its repairs (total)
     - -0.013 (0.0)
     - -0.111 (-0.6)
   * - Global route, hold slow and fast
     - -0.661 and -0.485
     - +0.143 and -0.109

The worst path after the global route lies in the boundary merge (``g_slot[5].energy_q``), which the change does
not touch. With no overflow and setup nearly met, x11b goes on to the detailed route at 6 routing threads as a
preview, and the release run rel2 (``make eco-release`` on a clean clone of 48870f9 with an empty build folder)
runs the whole flow at rel1's thread counts. rel2's synthesized netlist and placed database are the same files
as x11b's, byte for byte, and its global route gives the same figures.

Release run rel2
================

rel2's detailed route at 8 threads took its first pass to 10 router violations and 79 antenna nets, and two
antenna rounds to no antenna net, leaving 30 shorts on Metal4 between 15 signal nets and the SRAM supply pins near
(660 to 707, 485 to 489) um, the pin edge of the south-west cluster SRAM. The final stage moves such nets' Metal5
guides off an SRAM's pin edge (run x7). Extracted, the routed database compares with rel1 as follows::

    rel2, routed, slow corner: setup worst -1.686 ns, total -24.6 ns; hold worst -0.084 ns, total -0.18 ns
    rel2, routed, fast corner: setup worst 3.412 ns, total 0.0 ns; hold worst -0.118 ns, total -1.54 ns
    rel1, routed, slow corner: setup worst -1.838 ns, total -166.3 ns; hold worst -1.043 ns, total -10.00 ns
    rel1, routed, fast corner: setup worst 3.377 ns, total 0.0 ns; hold worst -0.438 ns, total -4.00 ns

The repair, ECO and final stages follow, and then the sign-off under the release bars.

rel2 was in its repair stage when the working session ended, and the build machine was then replaced, so its
databases are gone. Before a new release run, three faults at the ports were fixed in the RTL and constraints of
release 1.1 (below), and rel3 is the release run of that RTL.

SPI port, output link and the spi_cs_n clear
============================================

SPI transactions before the core leaves reset
---------------------------------------------

``spi_slave`` was reset by ``rst_n`` and ``spi_cs_n`` alone, while ``reg_file`` leaves reset with the core, at the
second ``clk`` edge after ``rst_n`` rises. With ``clk`` stopped, the SPI side counted edges and flipped its write
toggle, and when ``reg_file`` left reset it applied the last held write after an odd number of writes. The spi run
now makes one, two and three writes with ``clk`` and ``rx_clk`` stopped after ``rst_n`` rises, reads ``ID`` before
``clk`` runs, and reads every register once the clocks run. On the RTL before the fix it failed::

    ERROR at 183361.3 ns: one write before clk ran, E_SINGLE: expected 0x40 (64), seen 0x15 (21)
    ERROR at 205898.0 ns: 3 writes before clk ran, E_SINGLE: expected 0x40 (64), seen 0x15 (21)
    BENCH FAIL: 2 errors in spi

``spi_slave`` now takes the core reset (the output of ``u_core_reset``), in place of ``rst_n``, for its frame reset,
toggles and held words, and the run passes. The round of two writes cannot fail on the old RTL, because the two
toggles cancel, and the ``ID`` read returns 0 on both. The crossing entry for the SPI registers' reset now names the
core reset synchronizer's second flop as its source (the crossings check passed on the floorplan of the fixed RTL).

Output link on a core reset or BIST entry
-----------------------------------------

``out_framer``'s output registers were cleared asynchronously by the pipeline reset, which falls at whichever
``clk`` edge follows ``CTRL.core_reset`` or BIST entry, so the link could change at an edge that lowers ``tx_clk``,
on a clear-to-output path that static timing does not check. Four frames of the resets run are now cut in the
middle by a core reset and by a BIST entry, each at both phases of ``tx_clk`` (the bench counts the phases and fails
if one is missed). On the RTL before the fix::

    ERROR at 1059845.4 ns: output link changed on a clk edge that lowered tx_clk (tx_valid 0, tx_first 0, tx_data 0000)
    ERROR at 1105310.3 ns: output link changed on a clk edge that lowered tx_clk (tx_valid 0, tx_first 0, tx_data 0000)

The output registers now keep only the core reset as their asynchronous clear and take the pipeline reset at the
launch edge. The link then idles one or two ``clk`` cycles later than before, so the interface gives the idle link
from the rising ``tx_clk`` edge after the reset takes effect (40 ns after edge 32, or three ``clk`` cycles after
``bist_mode`` rises), and the bench's deadlines in the resets, bist and new cases follow those rows. With the
deadlines one ``tx_clk`` period earlier, the resets and bist runs fail at the edge that the rows allow. The
``CTRL.core_reset`` deadline is not tight at every phase, because the write takes effect after four ``clk`` edges
(at most 33.3 ns) against the 40 ns that the interface allows.

The spi_cs_n clear against the write capture
--------------------------------------------

At edge 32 the write capture takes data from registers that ``spi_cs_n`` clears through the frame reset, and
``spi_cs_n`` may rise 0 ns after that edge. OpenSTA follows a clear-to-output arc only with
``sta_preset_clear_arcs_enabled`` set, which no file of the project had set, so this hold path was not timed. Set
for the whole design, the switch also times the assertion of every reset through every register that it clears. On
rel3's clock-tree database with wires estimated from placement, func mode::

    clear arcs off, slow corner: setup worst -0.229 ns, total -0.23 ns
    clear arcs on,  slow corner: setup worst -16.696 ns (rst_n to spi_miso), total -50294.56 ns

Without the paths from ``rst_n``, the worst with the switch on is -7.72 ns in the ``clk`` domain, at registers
that capture from registers that the pipeline reset clears (``head_dead`` of stripe 0's age queue, and the edge
table's ``early_*`` registers, which have no reset), and hold is unchanged (+0.04 ns). Those captures come while
the pipeline reset is asserted. The project does not time them and has not examined them one by one. The sign-off
timing therefore keeps its default, and ``make check-clear`` (``scripts/check_clear_arcs.py``) times the
paths from ``spi_cs_n`` through the clear pins to every data pin, with the switch on, in each mode at each corner on
the hand-off netlist and SPEF. On rel3's clock-tree database it gave, in func and bist mode, with no path in shift
mode, where ``test_mode`` gives the frame reset to ``rst_n``:

.. list-table:: Hold from spi_cs_n through the clear pins, rel3 after the tree, estimated wires (ns)
   :header-rows: 1

   * - Corner
     - Worst of 143 endpoints
     - Write capture
   * - slow
     - +0.560
     - +0.774
   * - typical
     - +0.207
     - +0.344
   * - fast
     - +0.032
     - +0.124

The worst endpoint is the scan data pin of ``out_shift[6]``. With tests/cases/checks/spi_cs_n_early.sdc, which
lets ``spi_cs_n`` rise 5 ns before the edge, the check fails in func and bist at every corner (-4.968 ns at the
fast corner). The final stage measures the same path with the switch on and, while it lies below the 0.05 ns hold
margin, puts delay cells (``sg13g2_dlygate4sd3_1``) after the ``spi_cs_n`` pad, ahead of the frame reset. On the
same database one cell raised the worst slack from +0.032 to +0.279 ns. The check has not yet run on a routed
database.

Release run rel3
================

rel3 is ``make eco-release`` on a clean clone with an empty build folder but for release 1.0's floorplan, at 4
threads and 10 routing threads. It started on the ECO patch of 2ee82b4 and was restarted at its global placement on
that of 2540b57 and at its clock tree on c9ed8aa, for a comment in the SDC and one in the clock script, which change
no command. During its detailed route its copy was refreshed from 55fccbc (``make eco-src``), which changed the
final stage's script and files outside the flow, and no stage that had run.

.. list-table:: rel3 to the global route, slow corner unless named (ns)
   :header-rows: 1

   * - Stage
     - rel3
   * - Synthesis, cells and flops
     - 81,309 and 15,995
   * - Placed, setup after the placer's repair
     - -0.108
   * - Clock tree, setup and hold after repair (hold fast)
     - -0.229 and +0.067 (+0.038)
   * - Global route, overflow
     - 0
   * - Global route, setup after its repairs (total)
     - -0.950 (-1.2)
   * - Global route, hold slow and fast
     - +0.103 and -0.067

The worst endpoints after the global route are the BIST comparators of the cluster SRAMs of stripes 2 and 1
(``bist_error``, -0.950 and -0.25 ns), behind the SRAM read, and the repair, ECO and final stages follow the
detailed route.

rel3's detailed route at 10 threads took its first pass in 107 minutes from 50,779 router violations after the
first iteration to none, with 73 antenna nets. The first antenna round added 145 diodes and left 9 antenna nets
and no router violation, and the second added 14 diodes and left no antenna net and no router violation, so
the route is clean, without the Metal4 shorts at the SRAM pin edge that rel2 kept. The rounds re-route the whole
design, each in about 25 minutes at this thread count. Extracted, the routed database compares with rel2::

    rel3, routed, slow corner: setup worst -3.150 ns, total -19.1 ns; hold worst 0.031 ns, total 0.00 ns
    rel3, routed, fast corner: setup worst 3.426 ns, total 0.0 ns; hold worst -0.056 ns, total -0.47 ns
    rel2, routed, slow corner: setup worst -1.686 ns, total -24.6 ns; hold worst -0.084 ns, total -0.18 ns

The worst path is stripe 2's cluster SRAM BIST comparator again, where an ``o21ai_1`` and a ``nand4_1`` drive
0.23 and 0.19 pF of routed wire with 3.3 and 3.6 ns of slew (2.67 and 4.27 ns of delay)::

    u_core.g_stripe[2].u_builder.sram_dout[5] -> ... _296809_ (o21ai_1) -> _296811_ (nand4_1) -> bist_error   -3.150
    u_core.u_dispatch.g_stripe[0].u_queue.head_dead                                                          -1.25

From the repair stage on, the routing stages ran at 14 routing threads in place of 10, to fit the session (the
route repeats exactly only at a fixed count, and 14 is the count from here on). The repair stage's first pass
after the repairs took 9.6 minutes at 14 threads, against 14.5 at 10 threads for the same pass in the session
before, which ended during the stage.

The repair stage, on the extracted wires at both corners, buffered 116 nets over their slew, load or fanout limits
(68 buffers) and resized 3 cells; its setup repair resized 28 cells and swapped pins on 16, and reached -2.251 ns
on its own estimate; its hold repair added 84 buffers. The changed nets were routed again, and one antenna round
(9 nets, 13 diodes) left no antenna net and no router violation. Extracted::

    rel3, repair stage, routed, slow corner: setup worst -2.409 ns, total -3.8 ns; hold worst 0.150 ns, total 0.00 ns
    rel3, repair stage, routed, fast corner: setup worst 3.426 ns, total 0.0 ns; hold worst 0.043 ns, total 0.00 ns

The worst path still ran through the ``o21ai_1`` (``_296809_``, 0.222 pF, 3.28 ns of slew) and the ``nand4_1``
(``_296811_``, 0.188 pF, 3.47 ns) of stripe 2's BIST comparator, now from ``u_core.bist_expect``; the repair
stage's electrical repair had left both drivers as they were. The next endpoints were stripe 0's ``head_dead``
(-0.671 ns) and the row clock gates of stripe 3's trackers (-0.217 ns and better).

The ECO stage shortened 41 clock leaves, delayed 14 clock gates, strengthened 443 drivers over 0.6 ns of slew (75
resized, 319 buffered, 49 left in bins over 70 % of cell area) and buffered 35 nets with pins over their limits.
Its estimate with the new nets unextracted was -0.782 ns (total -5.8 ns). Its hold repair added 6 buffers, and
495 nets were routed again. Four antenna rounds followed (63, 5, 3 and 1 nets, with 95, 6, 3 and 1 diodes),
each a re-route of the whole design in about 20 minutes, and left no antenna net and no router violation.
Extracted::

    rel3, after the ECO, routed, slow corner: setup worst -0.308 ns, total -0.3 ns; hold worst -0.109 ns, total -0.16 ns
    rel3, after the ECO, routed, fast corner: setup worst 3.402 ns, total 0.0 ns; hold worst -0.127 ns, total -0.19 ns

The BIST comparator's path left the misses (it is not among the eight worst ``clk`` endpoints, the last of which
meets setup by 0.180 ns). The one setup miss is stripe 0's
``head_dead`` (-0.308 ns); the next endpoints meet setup by 0.121 ns and more (``stage3_record`` of stripe 2's
builder, and row and entry clock gates of the trackers and age queues). With the clear arcs switched on, the
final stage measured the hold from ``spi_cs_n`` through the clear pins at +0.156 ns, above the 0.05 ns margin,
so it put no delay cell after the ``spi_cs_n`` pad.

The final stage strengthened one driver on the ``head_dead`` path, delayed no register's clock, buffered the
pins over their slew or load limits (9 pins), and added 8 hold buffers, and routed 18 nets again. Its estimate
with the new nets unextracted was -0.413 ns (rel1's was -0.467 ns, and its routed, extracted result +0.050 ns).

The final stage's route left no router violation and one antenna net. Its first antenna round found one net, put
one diode on it and left one net after routing again (``_116591_``, from the buffer ``place33961`` to the hold
buffer ``hold46721``, with a cumulative Metal3 ratio of 221.67 and 219.11 at the two gate pins against 200), and
the rounds stop once a round leaves as many nets as the one before. The stage saved its database, then named final.odb, with that net.

The flow's reports of that database in func (its own extraction, each corner in a session of its own)::

    func slow setup_wns -0.038 setup_tns -0.038 hold_wns 0.150
    func fast setup_wns 3.402 setup_tns 0.000 hold_wns 0.050

The one setup miss is the output budget of ``bist_done`` (DR-19): its pin register ``core_bist_done`` stands at
(2,785.9, 578.3) um, about 200 um inside the core from the south pad row, and drives 0.225 pF with 0.73 ns of slew
to the pad (0.857 ns from the clock pin), with its clock 1.482 ns after the ``clk`` pad through the pin branch's
seven buffers. rel1 met the same budget by +0.216 ns. Every register-to-register path meets setup (the next
endpoint, ``stage3_record`` of stripe 2's builder, by +0.121 ns).

Stages against rel1
-------------------

.. list-table:: rel1 and rel3 by stage, func, slow corner unless named (ns)
   :header-rows: 1

   * - Stage
     - rel1
     - rel3
   * - Synthesis, cells and flops (by unit: the specification, Floorplan, Size)
     - 78,985 and 15,958
     - 81,309 and 15,995
   * - Placed, setup after the placer's repair
     - +0.111
     - -0.108
   * - Clock tree, setup and hold after repair
     - -0.024 and +0.050
     - -0.229 and +0.067
   * - Global route, overflow; setup after its repairs (total)
     - 0; -0.013 (0.0)
     - 0; -0.950 (-1.2)
   * - Routed and extracted, setup (total); hold slow and fast
     - -1.838 (-166.3); -1.043 and -0.438
     - -3.150 (-19.1); +0.031 and -0.056
   * - Repair stage, routed again and extracted, setup (total)
     - -1.067 (-152.6)
     - -2.409 (-3.8)
   * - ECO stage, routed and extracted, setup (total); hold slow and fast
     - -0.319 (-0.3); -0.291 at the slow corner
     - -0.308 (-0.3); -0.109 and -0.127
   * - Hold stage's database, setup; hold slow and fast (the flow's reports)
     - (rel1 had no closure stage: see the next row)
     - -0.038 at ``bist_done``'s output budget, +0.121 between registers; +0.150 and +0.050
   * - Final database, signed off, setup; hold slow and fast
     - +0.050; +0.068 and +0.036
     - +0.121; +0.150 and +0.050

rel3 misses more than rel1 until its ECO stage, and its repair stage ends with far less total slack to recover
(-3.8 against -152.6 ns); the larger worst misses come from a few weak drivers on routed wires (the BIST comparator
of stripe 2), which the ECO stage strengthened. From the ECO stage on the two runs are close. rel3's figures for
the hold stage's database are the flow's own reports, not the sign-off command's.

Closure stage
-------------

Both misses go to a scripted ECO stage on the routed database (flow/gansu_roc/closure.tcl, commit 747d7a1). The
hold stage's database is now 7_6_hold.odb, and the closure stage writes final.odb from it: on the hold stage's
extracted wires, with the ports' own budgets (func.sdc without the repair constraints' exceptions for them), a
pin register whose port has less than 0.05 ns of setup slack gets an ``sg13g2_buf_8`` beside it that drives the
pad alone, and antenna nets that the rounds left get diodes at twice the ratio margin before the changed nets are
routed again, with the usual antenna rounds after the route. rel3's hold stage had run before the stage existed,
so its database, DEF, log and input hash were renamed in rel3's build to the names of the new recipe (the hash
covers the same inputs in the same order, so its content is the same), and the stage was not run again.

On rel3 the closure stage read::

    after the hold stage, routed, slow corner: setup worst -0.038 ns, total -0.0 ns; hold worst 0.150 ns, total 0.00 ns
    bist_done: setup slack -0.038 ns
    bist_fail: setup slack 0.290 ns
    pin registers to buffer: 1 bist_done; antenna nets: 1

(Its summary line for the fast corner shows -3.775 ns of hold, because it reads func.sdc alone, which times hold
at the forwarded outputs ``tx_data``, ``tx_valid`` and ``tx_first`` that the flow judges apart; the flow's reports of the hold
stage's database gave +0.150 ns at the slow corner and +0.050 ns at the fast corner in func.) It put 4 diodes on the antenna net at a ratio margin
of 60 and a buffer on ``bist_done``'s pad net. Its report of nets routed again counted none, since the buffer and
diode insertions had already taken the wires of the nets that they touched; the detailed route (24 minutes at 14
threads) routed them and ended with no router violation, and the antenna check then found no net. The flow's
reports of the closure stage's database (rel3's final database)::

    func slow setup_wns 0.121 setup_tns 0.000 hold_wns 0.150
    func fast setup_wns 3.402 setup_tns 0.000 hold_wns 0.050
    shift slow setup_wns 31.323 setup_tns 0.000 hold_wns 0.150

The bist and shift reports at the fast corner give +3.402 and +36.374 ns of setup and +0.050 ns of hold, and
bist at the slow corner the same figures as func. The GDS with seal ring and fill was streamed from this database.

Sign-off
--------

rel3's clone in /work was lost with the machine between two sessions. Its build folder stayed, so the clone was
made again at d94e84a with the same build folder, ``make eco-src`` refreshed the copy by content, and ``make route
finish`` in the copy found every stage up to date and ran nothing. Run rel3_record (``signoff run --record --only
bench,size,placement,routing,power,slack,exceptions,constrained`` in the copy) wrote runs/signoff.csv, which
5bfb645 commits, and ``make eco-release`` then went on from 5bfb645 to the sign-off run under the release bars
beside the project's own checks, the view read-back, the power modes and the pinout check::

    SIGNOFF PASS gansu_roc: 30 passed; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, func and bist, slow
     - +0.121 ns (``stage2_addr[0]`` to ``stage3_record[35]`` in stripe 2's record builder)
   * - Setup, typical and fast
     - +2.769 ns, +3.402 ns
   * - Setup, shift, slow
     - +31.323 ns (``scan_out[0]``'s output budget)
   * - Output setup, func and bist, slow
     - +0.426 ns (``bist_fail``)
   * - Hold, every mode
     - +0.150 ns (slow), +0.086 ns (typical), +0.050 ns (fast, a scan input of the dispatcher's ``frame_bits``)
   * - Clock-pin slew, typical
     - 99.14 ps at worst, 0 of 16,265 pins over
   * - Port skew, ``clk``
     - 0.293 ns (``core_tx_data[10]``, slow corner)
   * - Pin slew, load and fanout
     - 0 pins over in every mode and corner; worst slew at the fast corner 0.304 ns at ``A_ADDR[0]`` of stripe 1's cluster SRAM against 0.38 ns
   * - Static drop, VDD and VSS
     - 0.724 % (8.69 mV), 0.734 % (8.81 mV), against 1.6 %
   * - Power, workload
     - 87.14 mW (clock 33.47 mW, leakage 0.15 mW)
   * - Routing
     - 0 of 112,872 signal nets open, 0 violations, 0 shorts; 9.796 m of wire, 937,953 vias
   * - Antenna
     - 0 nets
   * - DRC
     - 0 markers from 591 KLayout rules and the density deck (7,576 s); the GDS holds every shape and cell of the database
   * - LVS
     - 25 of 25 items; 339,821 instances, 117,706 nets and 61 ports compared (5,964 s)
   * - Final netlist against RTL
     - 16,081 of 16,105 next states proved, the clocks and resets of 15,973 registers and 3,144 of 3,144 macro inputs proved, no difference in 64 random runs of 20,000 cycles (7,861 s)
   * - Gate-level simulation
     - ten runs, four start states each, on both netlists (20 of 20 items)
   * - Mutants, coverage
     - 29 of 30 (96.7 %), 20 of 20 (100 %); 99.34 % of lines, 98.98 % of branches
   * - Record
     - 23 of 23 figures within 2 % of runs/signoff.csv

The sign-off command notes what it left out. The drc check ran 591 rules and not the kit's extra rules, which it
leaves out for a design of over 10,000 cells under the release bars (run rel3_decks ran them, below). The rtl
check rests 24 of its 51,217 compare points, registers of the boundary merge's slots, on random runs alone, and
compares with ``scan_en`` low, without the scan outputs. The power figure takes activity from a run without cell
delays, so glitch power is left out. The copy has no locked limits beside it, so its lock item compared nothing;
run rel3_lock (``signoff run signoff/gansu_roc.toml --only lock,design`` in rel3's clone at 5bfb645) compared them
and passed. The routing check took 88 minutes and the drc check 126, beside the rest at 11 cores.

The project's own checks, the view read-back, the power modes and the pinout check ran in the same ``make
eco-release``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``fourstate_rtl``
     - 0 unknown samples on the RTL
   * - ``scan_shift``
     - 4 chains of 7,609, 7,640, 681 and 65 flops
   * - ``spares_groups``
     - 270 groups, 2.04 % of cell area, farthest free row site 105 um
   * - ``decap_share``
     - 92.0 % of 2,067,592 um2 of filler space
   * - ``layers_signal``
     - 112,815 of 112,872 signal and clock nets wired, all on Metal1 to Metal5
   * - ``bist_final``
     - ``BIST_PASS`` 0xFFF, ``bist_fail`` 0, done after 51,260 cycles
   * - ``clear_*``
     - hold of the ``spi_cs_n`` clear +0.728, +0.341 and +0.156 ns at the slow, typical and fast corners in func
       and bist (``out_shift[6]``), +0.942, +0.478 and +0.248 ns at the write capture; no such path in shift
   * - View read-back
     - GDS, LEF, Liberty and SPEF at three corners, SDC of three modes; spi and latency runs on the final netlist
   * - Power modes
     - memory BIST 86.19 mW, drop 0.697 % on VDD and 0.707 % on VSS; zero sweep after reset 76.81 mW,
       0.641 % and 0.649 %
   * - Pinout
     - doc/pinout.rst written from the database, the same as the committed file (73 pads)

Decks
-----

Run rel3_decks ran the drc check outside the release bars, with the kit's extra rules, on rel3's GDS in the copy
(``signoff run signoff/gansu_roc_1_1.toml --only drc -D flow=build/flow -j 4``). A first attempt beside the
release run was stopped after an hour to keep memory for the release run's own DRC and LVS (39 of 47 GB in use).
The second ended::

    ERROR drc          2 of 3 items passed, 11678 s
            error run: klayout had not finished after 180 minutes (patience = 3 triples every time-out); see .../drc/extra0.log
    SIGNOFF FAIL gansu_roc (not signed off): 0 passed; failed: drc

The other parts of the deck finished, but the check judges none of them without the first, so the kit's extra
rules are not judged on release 1.1, and this stays open. A later run needs more time for that part (a larger
patience setting) or the part on a core of its own.

.. figure:: release_02_layout.png

   rel3's final database, drawn in the copy by ``make build/flow/reports/final.png`` (flow/lib/picture.py).

