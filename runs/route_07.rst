==========================================================================
Setup closure ahead of routing: correlation and placement fixes (route_07)
==========================================================================

Correlation on run r12
======================

The routed design of run r12 (record route_04) missed setup at the slow corner by 2.975 ns, while placement gave
-0.237 ns with ideal clocks. The 200 worst routed endpoints were timed again at each stage of r12 (func, slow
corner, one corner per session, placement and global-route parasitics estimated, SPEF after routing), path by
path:

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
   * - placement, ideal clocks
     - -0.237
     - -0.2
   * - global route, after its repair
     - -2.092 (DR-19 outputs)
     - -59.1
   * - routed, after the repair stage
     - -2.975
     - -1,095.3

134 of the 200 endpoints lie in ``u_merge`` and 56 in ``u_dispatch``. On average an endpoint lost 1.78 ns from
placement to the routed design: 0.79 ns of clock skew that ideal clocks hide, 0.66 ns in fanout buffers that came
after placement, 0.14 ns in other new buffers, 0.11 ns in detours and 0.07 ns in size-1 drivers. The causes:

- The repair stage after routing ran ``repair_design`` on nets whose new parts had no parasitics::

      [WARNING EST-0027] no estimated parasitics. Using wire load models.

  It put 97 ``sg13g2_buf_1`` on nets of 700 to 1,900 um. One of them (``fanout47847``, 0.74 ns) lies on 133 of
  the 200 paths.
- Clock gates sit higher in the tree than the registers that drive their enables. The gates of the edge table
  see their clock 0.7 to 1.5 ns before those registers.
- The register latency of ``clk`` ran from 3.02 to 4.29 ns (mean 3.48), 81% of it in buffers, most of them the
  tree builder's repeaters every 100 um.
- Stripe 0's record path was placed on both sides of stripe 1's SRAM; one o21ai_1 net with a pin box of 258 um
  was routed 1,456 um round it (0.361 pF, 5.3 ns of slew). The global-route estimate already showed it.

Fixes
=====

- The layout stages never pick ``sg13g2_buf_1``, and the stages on routed wires never pick ``sg13g2_buf_2``
  either.
- The tree's repeaters stand 300 um apart instead of 100 um. On r12's placement (run c1) the mean register
  latency at the slow corner fell from 3.31 to 2.75 ns and the tree's repair ended at -0.246 ns instead of
  -0.832 ns.
- Placement and the tree stage repair to a setup margin of 0.5 ns, global route to 0.2 ns.
- Setup repair runs on the global route, without buffer removal. With it, OpenROAD stopped (run r15)::

      [WARNING RSZ-0075] makeBufferedNet failed for driver place24292/X
      Signal 11 received
       7# rsz::Resizer::stitchTrees(...)
       8# rsz::Resizer::estimateSlewsAfterBufferRemoval(...)
      10# rsz::UnbufferMove::doMove(sta::Path const*, float)

- Placement times clock-gate enables with the gates' clock pins 0.6 ns ahead of the registers (set_clock_latency
  on the gates' clock pins, and 0 on their gated outputs, since OpenSTA passes a pin's latency on to the pins
  behind it).
- Setup repair strings its rebuffering into chains of single-load buffers, 0.1 ns each: 18 of them, 2 ns, on the
  worst placed path of run r16. After each setup repair at placement and after the tree, such chains come out
  and a second repair without new buffers follows. On r16's placement that alone took the worst slack from
  -1.896 to -1.078 ns (52 buffers). At global route the same step stopped the router (RSZ-0074 in run r17,
  GRT-0703 in run r18), so it is left out there.
- Hold is repaired at the tree and at global route against shift's 0 ns minimum delay on the receive inputs.
- Each scan chain ends on the flop nearest its ``scan_out`` pad, and ``scan_out`` is driven through an AND with
  ``scan_en``; ``bist_done`` and ``bist_fail`` come from pin registers beside their pads on a branch from the
  clock pad (7 buffers over 2,570 um in run r17), listed under ``[[timing.offset]]`` (DR-19).

Tried and left out: an inclusive region for each builder pair's flops in its SRAM channel and the column east of
it. The placer diverged::

    [INFO GPL-0019] Utilization:                    -5.169 %
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Runs
====

Runs r15 to r19 start from a saved synthesis (r15 from r12's, r16 to r19 from the RTL of d0e1a68) and were
judged at placement, after the tree and at global route, on the stage logs' slow-corner summaries (func
constraints with ``scan_en`` free and the receive inputs at 0 ns; DR-19 outputs left out of repair).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placement
     - Tree
     - Global route
   * - r12 (route_03)
     - 
     - -0.239
     - -0.832
     - not repaired for setup
   * - r15
     - repeaters 300 um, no buf_1, margins, setup repair at global route
     - +0.492
     - -0.364
     - -1.638 before repair, -0.857 after, overflow 0
   * - r16
     - RTL of d0e1a68, clock gates 1.2 ns ahead
     - -1.896
     - not run
     - not run
   * - r17
     - chains removed, gates 0.6 ns ahead
     - -0.913
     - -1.292
     - stopped (RSZ-0074), overflow 15
   * - r18
     - gate latency kept off the gated outputs
     - -0.570
     - -1.034
     - -1.270 before repair, -0.883 after; overflow 26 in the first pass, so the stage failed
   * - r19
     - placement density 0.55 instead of 0.62
     - -0.241
     - -0.596
     - -1.380 before repair, overflow 5; stopped at the end of the setup-repair round (GRT-0228)
   * - r21
     - placement density 0.50
     - -1.063
     - -1.438
     - -0.855 before repair, overflow 0; the setup repair stopped (RSZ-0074)

Run r19 stopped in the incremental global route after the setup repair, with a usage count at the limit of its
16-bit counter, a fault of the router::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net net23760. The following pins are not covered: place23761/X .
    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (124, 218) usage=65535 limit=5100

Run r21 spread the cells to a density of 0.50. Global routing then found no overflow, and its slack before repair
was the best of the runs (-0.855 ns), but the setup repair stopped on a net whose route the incremental round had
not restored::

    [WARNING GRT-0304] Fail to restore routing segments from guides for net net24682. The following pins are not covered: _202336_/B .
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place23815/X' and net 'net23814' at grid (853200, 1443600): found route to 4 pins, expected 5

A second full global route in the same session, to give every net a route before the repair, counted 13,764
overflows (GRT-0076), so it was taken out again. Placement and the tree lost by the spread (-1.063 and -1.438 ns),
and the committed density stays 0.55.

Two more ideas were measured and dropped. A delay target of 6.5 ns for ABC, in place of the period, gave a
netlist identical to r17's (run r20), since the flow's ABC script maps without a delay target. Delaying each clock
gate until its registers sit at the mean arrival found no gate to move on r18's tree: the gated registers are
balanced with the others, and only the gates' own clock pins are early, by the delay of the branch below them.

On r15's global route the worst endpoints were the enables of the edge table's clock gates, for example::

    u_core.u_dispatch.u_table.g_edge[1].g_entry[15].u_gate.u_cell/GATE (sg13g2_slgcp_1)    9.42   10.16   -0.74 (VIOLATED)

whose path runs 8 ns through the registration decision and reaches a gate clocked 0.74 ns before its launch
register.

The same holds on r18's global route (-0.850 ns, 91.7 ns in all): the 20 worst endpoints are the enables of the
edge table's link and entry gates, and ``linked_q`` behind them at -0.66 ns. Of the 7.5 ns from
``cur_number[6]`` to a link gate, about 1.8 ns lies in a dozen fanout and rebuffering buffers and 0.63 ns in one
o21ai_1 (``_144818_``) that drives a long net; the rest is the registration and link decision itself.

The rtl check of the sign-off command ran on r18's netlist after the tree (run rtl_r18, 27 min): every register of
the new RTL has its partner, 16,029 of 16,053 next states are proved and the other 24 (bit 15 of the merge slots'
sums and bit 11 of their energies) showed no difference in 64 random runs of 20,000 cycles. Its pending row is
gone.

What is open
============

No run reached the 0.2 ns of zero at global route that detailed routing waits for, so none was routed. The RTL
of d0e1a68, with per-stripe lookup copies, placed worse than r12's netlist and brought global-route overflow
back (26 at a placement density of 0.62, 5 at 0.55). The next steps lie in the RTL of the edge table and the
dispatcher: copies of the hit registers that feed the entry search, one for each edge, so that no fanout tree
sits on the decision path, and the entries' fields loaded through enables on the free-running clock instead of
gates whose clock pins see the edge 0.7 ns early.
