Cluster record protocol check
=============================

The open, join, close and merge decisions of ``hit_dispatch``, the trackers and accumulators of the four
``cluster_builder`` instances and the edge entries of ``boundary_merge`` form one protocol. Two Murphi models in
``model/murphi/`` check it at the smallest size at which its requests collide. ``make model`` translates each model
with rumur, compiles the verifier with ``cc -O2 -mcx16`` and runs it with four threads and a limit of five minutes.
A verifier that reports an error or reaches the limit fails the target. The check runs outside CI.

Models
------

``cluster_messages.m`` holds the messages between the units. Decisions are atomic and made in arrival order, as
in the clustering rules. Every other transfer is a message in an ordered channel that is delivered after any delay:
open, join and close commands from the decision stage to an accumulator, register, link, direct add and entry close
from the decision stage to ``boundary_merge``, member records (close reads of members) from an accumulator to
``boundary_merge``, and the release of an entry after its merged cluster is emitted. A message that its receiver
does not expect in its present state is an error.

``cluster_pipeline.m`` holds one builder cycle by cycle: the decision stage with the open bits, frame bits, stale
counts, entry links and age queue, the accumulator command queue, and the single-port record SRAM with its read,
add, write, open write and close read. A join reads at one edge and writes two edges later, and a close read leaves
the accumulator two edges after it is issued. The far side of the edge is the environment, which can link a partner
to a member record while the record's stale count is below two, and can close the entry through the partner in any
cycle.

In both models a hit is a token, so a record, an entry and a cluster hold the set of hits added into them.

.. list-table:: Model sizes
   :header-rows: 1

   * - parameter
     - ``cluster_messages``
     - ``cluster_pipeline``
   * - stripes (builders)
     - 2, one edge
     - 1, edge side
   * - tiles a stripe
     - 2, in the edge tile column, one above the other
     - 2, one above the other
   * - edge entries
     - 1
     - outside the model
   * - age queue depth
     - 2
     - 4
   * - window ``W``
     - 3 cycles
     - 6 cycles
   * - hits
     - 4
     - 5
   * - frame markers
     - 1 (two frames)
     - 2
   * - time stamps
     - 2 values, within ``T_JOIN`` only when equal
     - not used
   * - command queue, channels
     - 8 places each
     - 8 places

A hit position is its stripe, its tile, whether it lies in the half of the tile next to the other tile (so that tile
is its V neighbour and the entry of either tile is adjacent), and whether it lies in an edge column. Markers are
taken only more than ``W`` cycles apart.

Properties
----------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - Every open, join and close carries the identity of the record that the decision stage meant. The accumulator
       stops on an open over a live record, on a join or close read of a free or closed slot, and on an identity that
       differs. A head entry dropped as stale must not belong to the open record of its tile, and a head entry closed
       at its deadline must. An open member must belong to an open entry, and an open entry must have its
       registering member open. ``boundary_merge`` stops on a register of an entry that is not free, a link to an
       entry that is not open, a direct add to a closing entry, and a member record that the entry does not expect.
   * - data
     - Every hit reaches exactly one emitted cluster, and that cluster carries the hit's frame. Once the models are
       idle, every hit has been emitted.
   * - order
     - A record closes in the cycle that its age reaches ``W``, or early by one of the stated causes: a hit of the
       next frame in its tile, a full age queue, or the close of its entry through another member. No open record
       is older than ``W``. The stale count of every tile equals its number of stale queue entries.
   * - stale count
     - An increment of a count at 3 is an error. ``cluster_pipeline`` reaches a count of 3.
   * - deadlock
     - In ``cluster_messages`` time stops once the input is spent and no queue entry is left, so a unit that waits
       for a message that never comes leaves no rule enabled, which the verifier reports. In ``cluster_pipeline``
       every record closes and the pipeline is empty within ``W + 19`` idle cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - run time (4 threads)
     - result
   * - ``cluster_messages``
     - 5,034,907
     - 22,611,359
     - 58 s
     - no error
   * - ``cluster_pipeline``
     - 2,303,163
     - 24,801,704
     - 63 s
     - no error

The clustering rules as specified under Records, Decisions and Closing pass both models. The message
model found no counterexample at its size. The pipeline model shows that three of those rules are each needed
in a pipelined decision stage and accumulator. Each has a constant in ``cluster_pipeline.m`` (``HIT_SEES_CLOSES``,
``MERGE_CLOSES``, ``FORWARD_TO_CLOSE``), and setting it to false reproduces its counterexample.

Findings
--------

Each finding is a testbench case of the same name, run as a sweep of the arrival cycle around the cycle given.

**M1, a hit in its record's deadline cycle.** Record X opens at cycle 0, and at cycle ``W`` its head entry closes
it while a hit of tile X is decided. If the hit looks at the open bits of the start of the cycle, it joins X, and its
join enters the accumulator behind X's close read. The join then reads a free slot and the hit's energy is lost. The
decision of a hit must see every close made by a head in the same cycle, including the entry closes that a head's
deadline causes in another builder. The hit then opens a new record in X, as the Decisions section states.

**M2, a close read behind a join.** A hit joins X at cycle ``W - 1``, so its join read is issued one edge before X's
close read. The join writes two edges after its read, so the close read gets X without the hit. A forward between joins
alone therefore loses the hit, and the forward of the join's sum must also feed a close read of the same record
issued at the next edge, as the Records section states. The model found the lost hit with its data check.

**M3, a deadline and an entry close in one cycle.** A member's deadline closes its entry, and in the same cycle the
far-side member is closed by a hit of the next frame in its tile or by a full age queue. Closed in parallel, the
far-side record is closed twice. It gets two close reads, and its stale count gains one with no stale entry behind
it, so the tile's next open record is later dropped as stale and never closes at its deadline. The rule that the
entry close closes every other member still open holds only if the closes of one cycle are applied in the order
of the Decisions section, heads first, across all four builders. A record closed by an earlier step of the cycle
is not closed again, and a record that its own head closes at its deadline in the cycle of an entry close is closed
once, at its deadline, with its stale count unchanged.

**M4, a hit into a member in the cycle its entry closes.** This is M1 across the edge. The near-side member's
deadline closes the entry, the far-side member closes early, and a hit of the far-side member's tile decided in the
same cycle must open a new record.

Decisions
---------

The clustering rules leave the following open, and the models use these choices, which the RTL must keep.

1. The head steps of all four builders act before the word of the cycle, together with the entry closes that they
   cause in other builders. A hit's frame change and the pop of a full queue therefore see a record that was closed
   through its entry in the same cycle, and a record is never closed twice in one cycle.
2. A builder takes at most one head step a cycle. The pop of a full queue by an open is a second pop in the same
   cycle. Since at most one record opens a cycle, no deadline close is ever late.
3. The accumulator takes its commands from an in-order command queue, because a head close, early closes and a
   hit's access can all fall in one cycle on a single-port SRAM. The specification must give the depth of this
   queue and the stall of ``hit_dispatch`` (no FIFO read) while a builder's queue cannot take a hit's commands. The
   models give the queue 8 places and stop on an overflow, and do not stall.
4. Register, link, direct add and entry close reach ``boundary_merge`` before any member record closed after them.
   The direct path takes 2 cycles and a close read at least 3, so the fixed latencies give this order. The message
   model holds each member close until the merge messages sent before it are delivered.
5. An entry stays occupied, closing, until ``boundary_merge`` has emitted its cluster and released it.

The bound of 3 derived under Stale count rests on decision 2, since a late head step would keep stale entries
beyond the window. ``cluster_pipeline`` reaches a count of 3 and never overflows.

What the models leave out
-------------------------

The models do not hold the sums themselves, saturation, the merged reference, the centroid, the histogram or the
readout. They have no FIFO, no dropped words, no ignored markers and no change of ``W``. The H and D neighbours,
more than one entry an edge with the lowest-index choice, more than one edge and the modular ``T_JOIN`` distance are
left out. ``cluster_messages`` has one marker. With two markers it explored 12,818,184 states in 147 s without an error,
and one marker keeps the run well inside the limit on a loaded machine. ``cluster_pipeline`` holds one builder, and the far side of the edge, the entry and the
pipeline of ``boundary_merge`` are outside it. The queue depth of 8 and the missing stall of decision 3 are not
checked, and the throughput run covers them.
