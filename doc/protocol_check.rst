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
does not expect in its present state is an error. Every hit carries one of two time stamps. An edge hit retires its
own tile when that tile is a member whose entry holds the other time stamp and its stale count is below 2, and it
passes over such a member in V. The entry takes the hit's time stamp at a registration, a link, a join of a member
and a direct add.

``cluster_pipeline.m`` holds one builder cycle by cycle: the decision stage with the open bits, frame bits, stale
counts, entry links and age queue, the accumulator command queue, and the single-port record SRAM with its read,
add, write, open write and close read. A join reads at one edge and writes two edges later, and a close read leaves
the accumulator two edges after it is issued. The far side of the edge is the environment, which can link a partner
to a member record while the record's stale count is below two, and can close the entry through the partner in any
cycle. The entries are the environment too. For each edge hit it says whether the entry of a member in the hit's
tile or in V is beyond ``T_JOIN``. A retire is then an early close that the decision stage issues for the hit's own
tile, in the same place as a frame close, and its test uses the stale count left by the head step and the entry
closes of the same cycle.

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
     - 4 cycles
     - 6 cycles
   * - hits
     - 4
     - 5
   * - frame markers
     - 1 (two frames)
     - 2
   * - time stamps
     - 2 values on every hit, within ``T_JOIN`` only when equal
     - not held, beyond ``T_JOIN`` at the environment's choice
   * - command queue, channels
     - 8 places each
     - 8 places

A hit position is its stripe, its tile, whether it lies in the half of the tile next to the other tile (so that tile
is its V neighbour and the entry of either tile is adjacent), and whether it lies in an edge column. Markers are
taken only more than ``W`` cycles apart.

The message model's window is one cycle longer than in release 1.0. A link needs a far-side record that was opened
before the hit that links it, and in a window of 3 cycles the first record of such a sequence reaches its deadline
before an edge hit can retire the linked member. The time stamp is a scalarset, so the verifier counts two states
that differ only by an exchange of the two values as one.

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
       idle, every hit has been emitted. Every close carries the frame that the decision stage counts it against
       (the other frame for a frame close, the current frame for a retire), and the accumulator stops when that
       differs from the frame of the record it reads.
   * - order
     - A record closes in the cycle that its age reaches ``W``, or early by one of the stated causes: a hit of the
       next frame in its tile, a retire, a full age queue, or the close of its entry through another member. No
       open record is older than ``W``. The stale count of every tile equals its number of stale queue entries.
   * - stale count
     - An increment of a count at 3 is an error. ``cluster_pipeline`` reaches a count of 3, and a retire refused
       for a count of 2.
   * - deadlock
     - In ``cluster_messages`` time stops once the input is spent and no queue entry is left, so a unit that waits
       for a message that never comes leaves no rule enabled, which the verifier reports. In ``cluster_pipeline``
       every record closes and the pipeline is empty within ``W + 19`` idle cycles.

Each model also names the cases of the retire rule that it must reach, and a run that misses one fails.

.. list-table:: Retire cases reached
   :header-rows: 1

   * - case
     - ``cluster_messages``
     - ``cluster_pipeline``
   * - retire whose hit opens its own tile again
     - yes
     - yes
   * - retire whose hit then joins V
     - yes
     - yes
   * - retire of a member with a linked partner
     - yes
     - partner outside the model
   * - retire while a join of the same record is in the accumulator
     - not modelled
     - yes
   * - retire at a stale count of 1, and one refused at 2
     - not reachable (a count of 2 fills the queue)
     - yes
   * - retire that a head drop in the same cycle allows
     - not reachable (heads act in their own rule)
     - yes
   * - edge hit that passes over V
     - yes
     - yes
   * - member join that renews its entry's time stamp
     - yes
     - entry outside the model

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
     - 5,064,759
     - 24,459,799
     - 70 s
     - no error
   * - ``cluster_pipeline``
     - 2,439,595
     - 37,794,392
     - 123 s
     - no error

These are the summary lines of one ``make model`` run on a shared machine with a load of about 17 on 15 cores.

The clustering rules of release 1.1, as specified under Records, Decisions, Closing and Stale count, pass both
models, and neither found a counterexample to the retire rule. With two entries an edge the message model explored
33,777,055 states in 477 s without an error. That run reached a retire whose hit registers the other entry while the
retired one is still held, and a retire whose hit is added into the other entry, which are the cases that keep a
crossing cluster whole. It runs past the limit, so ``make model`` keeps one entry.

The pipeline model shows that four of those rules are each needed in a pipelined decision stage and accumulator.
Each has a constant in ``cluster_pipeline.m`` (``HIT_SEES_CLOSES``, ``MERGE_CLOSES``, ``FORWARD_TO_CLOSE``,
``RETIRE_STALE_TEST``), and setting it to false reproduces its counterexample. The first three do so at the model's
size with the retire rule in place. The last needs a queue of 5 places and 6 hits, and at the model's own size no
count overflows without the test. With the test, the pipeline model at that larger size explored 9,193,701 states
in 487 s without an error.

Without the stale count test of a retire, a count overflows behind a live queue head. A record of tile U opens at
cycle 0 and stays at the head. An edge hit in tile T at cycle 1 opens and registers a record, and edge hits at cycles
2, 3 and 4 each retire T's record and open and register a new one. Every stale entry waits behind U, so T's count
reaches 3, and the retire at cycle 5 overflows it. With the test, the retire at cycle 4 is refused at a count of 2,
the hit joins T and ``STALE_FULL`` counts, as in the edges run's case of retires behind a live queue head.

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
5. An entry stays occupied, closing, until ``boundary_merge`` has emitted its cluster and released it. The 8 cycles
   of the specification are this release without contention. The message model delivers the release after any
   delay.
6. A retire is decided for the hit's own tile after the head steps and entry closes of the cycle, in the place of a
   frame close, and its test uses the stale count that they leave. A head that drops a stale entry of the tile in
   the same cycle therefore allows a retire that the count at the start of the cycle would refuse.
7. The close of a retired record is counted against the current frame, since a retire needs a record of that
   frame, and a frame close against the other.
8. A hit's lookup sees the entry time stamps written by every earlier hit, including the hit just before it,
   because the models make each decision at once. The RTL must write a renewal before the next word's lookup reads
   the entry.

The bound of 3 derived under Stale count rests on decision 2, since a late head step would keep stale entries
beyond the window, and on the stale count test of a retire. ``cluster_pipeline`` reaches a count of 3 and never
overflows.

What the models leave out
-------------------------

The models do not hold the sums themselves, saturation, the merged reference, the centroid, the histogram or the
readout. They have no FIFO, no dropped words, no ignored markers and no change of ``W``. The H and D neighbours, more
than one edge and the modular ``T_JOIN`` distance are left out, so a join of a member in H or D, which leaves the
entry's time stamp, is not checked. ``cluster_messages`` has one entry an edge, so a record that the hit of a retire
opens finds no free entry and stays alone. The two-entry run under Results covers that case and the lowest-index
choice. ``cluster_messages`` has one marker. With two markers it explored 12,888,426 states in 180 s without an
error. ``cluster_pipeline`` holds one builder, and the far side of the edge, the entries and the pipeline of
``boundary_merge`` are outside it. Its environment may call an entry beyond ``T_JOIN`` for any edge hit, even the one
after a join that renewed the entry, so it covers every pattern of time stamps and some that cannot occur. The queue
depth of 8 and the missing stall of decision 3 are not checked, and the throughput run covers them.
