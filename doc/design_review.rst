Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it, and again later from the plan and the requirements alone. Each finding
below has its failing case, its severity, the fix that the design carries
or the reason for none, and the test or run that covers it. Bench runs are
runs of ``tb/ifr_tb.sv`` (``tb/run.sh``), named by their plusargs. Model runs
are those of ``make model`` (``model/ifr_msg.m`` and ``model/ifr_pipe.m``).

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Westbound fill A, update A and fill X arrive in cycles 0 to 2. The
       update waits on A, so the fill of X waits behind it. An eastbound
       invalidate of X in cycle 4 finds nothing in flight, issues first, and
       the bank keeps X.
     - high
     - A head is held while the other direction's local queue holds an
       older unissued flit of the same bank set or directory set. Age is a
       relative-age matrix between the two buffers.
     - ``+test=directed`` (``directed_o1``, ``directed_o1_stalled``) and
       ``+test=ordering``, with a debug read of X; model runs ``msg`` and
       ``pipe``, and their variant without the hold fails
   * - O2
     - One ack slot for every stop's ack needs 496 slot-hops per broadcast
       against 32 offered a cycle, about 0.065 broadcasts a cycle.
     - high
     - Acks travel with their flit. Each stop ORs its bit into the slot of
       its broadcast, matched on source and txn, or sends it in an empty
       slot.
     - ``+test=workload`` (2.00 flits per cycle with acks), ``+test=directed``
       (``directed_late_slot``)
   * - O3
     - Two updates to one line held the second for a full round trip, and
       random traffic fell to about 0.8 flits per cycle per direction.
     - medium
     - The top holds only against older unissued flits of the other queue.
       Each bank and half holds a same-set flit until its own pending write
       is done.
     - Model run ``pipe``; ``+test=ordering``
       (``ordering_update_behind_fill``); bank unit bench, same-set hold of
       5 edges
   * - O4
     - Core 2 gets X by a unicast fill; nothing is installed, and a later
       invalidate of X misses.
     - medium
     - Every fill whose requesting stop is this stop installs, broadcast or
       unicast.
     - ``+test=directed`` (``directed_o4``); model run ``msg``, whose variant
       without the install fails
   * - O5
     - An emptied entry stays valid and forces a needless eviction.
     - low
     - A hitting invalidate clears the valid bit in the write that clears
       the sharers.
     - ``+test=directed`` (``directed_eviction``: fill a set, invalidate,
       install without eviction)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A reset of ``clk`` alone cleared entries without returning credits,
       so the upstream count stayed at zero.
     - high
     - ``rst_n`` is the ring's reset at every stop. Senders restart at zero
       and receivers return their whole depth once out of reset.
     - ``+test=reset_clk``, with an access in the first cycle after the
       reset
   * - L2
     - After a reset the cleared directory misses a line that core 1 still
       holds, and the remote invalidate is acked.
     - high
     - After the clear an invalidate-all goes out on every core port, and no
       credit is returned until all four are accepted.
     - ``+test=reset_clk`` (the four invalidate-alls come before any flit is
       taken)
   * - L3
     - An update of word 0 writes back word 5, which holds a double error,
       under fresh check bits.
     - high
     - Such an update writes nothing, clears the line and counts the error.
       An uncorrectable directory entry is treated as shared by every core.
     - ``+test=ecc``: single and double errors in data, check bits, tags
       and directory entries, with the counters read over the APB
   * - L4
     - Issue stopped only when the ack queue was full, while nine issued
       flits still had to complete into it.
     - medium
     - An ack tracker entry is reserved at issue.
     - ``+test=directed`` (``directed_busy_slots``); model run ``pipe``,
       whose variant without the reservation overflows
   * - L5
     - One scan pin pair cannot serve chains kept within one clock domain.
     - medium
     - ``scan_in`` and ``scan_out`` are 13-bit buses, one pair for each
       chain.
     - Chains stitched and checked by ``make check`` on every placed level.
       The scan shift simulation and sign-off in ``shift`` are open.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - With the SRAM output registered, an update's ack left in cycle 15.
     - high
     - Completion is captured in the partition output register on the edge
       that writes the macros.
     - ``+test=latency``: 14 cycles for every bank, opcode and direction
   * - B2
     - Macros in rows along the outer edges needed 840 um of facing edge.
     - high
     - Macros stand in mirrored back-to-back pairs two high, with the logic
       between the rows that the pins face.
     - ``make check`` and ``scripts/check_targets.py`` on every placed
       level; placement records in ``runs/``
   * - B3
     - Writing the directory on every hit halved throughput.
     - medium
     - A remote fill or update that hits sends invalidates and writes
       nothing. Only hitting invalidates and local installs write.
     - ``+test=workload`` (2.00 flits per cycle). A stream of installs is
       not measured yet.
   * - B4
     - No layer carries east-west wires over the keep-out, since M7 runs
       north-south.
     - low
     - Buses go around the keep-out on M2, M4 and M6.
     - ``scripts/check_targets.py`` (keep-out, layers) on the placed top.
       The routed top is open.
   * - B5
     - The bank estimate left no room outside the lanes.
     - low
     - Sizes are counted at synthesis and the plan is corrected to them.
     - ``runs/cells.txt``
   * - B6
     - Found at the first global route of the bank: the SRAMs obstruct M1
       to M4, so every horizontal wire that crosses a two-high macro column
       passes through the 20 um band between its rows, at two to three
       times the band's capacity.
     - high
     - The way 0 and way 1 macros of each slice face one channel, and the
       eight data macros stand in one row 24 um above the south edge, so
       that no horizontal wire crosses a macro and the channels open at
       both ends. The bank routes with no router violation (run 26), with
       little margin at the channel mouths.
     - Bank route records (runs 24 to 26) and the bank floorplan trials in
       ``runs/``
   * - B7
     - Found at the first global route of the top: the ring port registers,
       fenced into the ends of the 10.8 um channel between the north and
       south banks, and the banks' pins put the top's port traffic into
       that channel (294,919 gcell edges of overflow, 97% of it there).
     - high
     - The ring and ack pins lie below the keep-out on the side edges,
       their wires cross the south banks on M6, the ring registers stand
       along the region's edges below the keep-out, each crossbar register
       toward a partition is fenced on the side of its partition's pins
       (the east banks' and half 1's right of the keep-out), and the middle
       channel holds no cells. Global route after repair left 9 tracks
       over capacity, all with free tracks, and detailed route left no
       violation after a second run (run 50). With the pins level with the top region, repair
       after global route overflowed between the keep-out and the directory
       (runs 29, 30 and 35).
     - Top floorplan trials and the top route records (runs 28 to 50) in
       ``runs/``
   * - B8
     - A stop back-pressured by updates acknowledges 3,000 broadcasts at
       1.002 flits per cycle, against 1.666 when the same flits are
       unicasts. With a launch gap of 16 cycles the own slot was merged on
       edge 18, so a flit that waited more than 6 cycles in its ring input
       buffer missed it. At full rate every slot is some broadcast's own
       slot and none is empty, so each waiting ack held one of its
       direction's 16 tracker entries until the tracker filled and issue
       stopped, and the stop acknowledged one flit per two cycles per
       input.
     - medium
     - A source launches a broadcast's ack slot 32 cycles after the
       broadcast, so the own slot is merged on edge 34 and an ack that is
       ready up to 22 cycles late still takes it. Each direction's tracker
       holds 32 entries, reserved at issue and freed at the merge, so one
       broadcast per cycle still issues, and the tracker id sent to the
       partitions is 6 bits.
     - ``+test=ack_rate``
   * - B9
     - Both inputs send hitting updates to bank 0 whenever they hold
       credits. The bank takes one per two cycles, so each input runs at
       0.25 flits per cycle and a flit waits 36 to 40 cycles in the stop,
       beyond the 22 that the own slot allows. With 80% of the free slots
       taken by other broadcasts the stop ran at 0.357 flits per cycle
       against 0.503 as unicasts, and with all of them taken it stopped
       after 11 acks with both trackers full.
     - high
     - What the block assumes states a figure: while a direction's flits
       wait longer than 22 cycles, the ring leaves an empty slot in that
       direction in at least one cycle in four, the rate of one input
       when both inputs share a bank.
     - Scratch bench of the review (not in the project); the project's
       bench runs the one-bank-per-input case alone
   * - B10
     - Six stops in a row eastbound, bank-0 updates from a source ahead of
       stop 1, and a westbound stream into bank 0 at stop 3. The credit
       waits add up along the path (21 cycles before stop 3), so the own
       slots reach stop 3 ahead of their flits, the late acks fill the
       ring, and stop 3 takes 0.276 flits per cycle as broadcasts against
       0.500 as unicasts (0.249 when the last stop is 4, 0.188 when 6).
     - medium
     - None inside the stop that keeps the 14-cycle latency: the ack of a
       flit that waited upstream can only use a later slot. The 22-cycle
       allowance counts the waits of the whole path, and the empty-slot
       figure of B9 bounds the rest; both stand in What the block
       assumes.
     - Scratch chain bench of the review (not in the project)
   * - B11
     - A broadcast that ends at stop 9 frees a cycle, and stop 9's source
       sends its own broadcast in it. The first broadcast's slot passes
       stop 9 in the cycle in which the second one's slot must start, so a
       launch exactly 32 cycles after the broadcast cannot always be kept.
     - low
     - The gap is stated as at most 32 cycles: a source that finds the
       cycle taken launches earlier, and that broadcast's allowance shrinks
       by as much.
     - None; the rule is in What the block assumes

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Core 2 holds its ready low while an invalidate of a line it shares
       is queued. If queueing counts as completion, the ack leaves while
       core 2 still reads the old line.
     - high
     - A half completes a flit only when every core that it targets has
       accepted the invalidate. An invalidate to an empty queue goes
       straight to the port register, so the uncontended ack still leaves
       in cycle 14.
     - ``+test=directed`` (``directed_ready_hold``); model run ``msg``,
       whose variant with completion on queueing fails
   * - S2
     - Stops 3 and 9 send eastbound broadcasts with txn 5. Matched on txn
       alone, stop 3's slot collects this stop's bit for stop 9's flit.
     - high
     - The slot carries the source stop, and acks match on source and txn.
     - ``+test=directed`` (``directed_same_txn``); model run ``msg``; the
       fault ``tests/cases/faults`` that matches on txn alone fails the bench
   * - S3
     - A receiver that leaves reset before its upstream sender returns
       credits that the sender, still in reset, loses.
     - medium
     - Each receiver waits 16 cycles after its own reset before its first
       credit, which covers a release skew of 4 cycles and the link.
     - ``+test=reset_clk`` (first credit exactly 20 cycles after
       ``rst_n`` rises); the fault with a 12-cycle wait fails the bench
   * - S4
     - A broadcast's own slot passes while the flit waits, and the ack then
       waits forever for it.
     - high
     - A ready ack takes its own slot or an empty one, whichever passes
       first. The source's launch gap is stated as an assumption (see B8).
     - ``+test=directed`` (``directed_late_slot``); model run ``msg``, whose
       variant with the own slot alone deadlocks
   * - S5
     - A local update of a line shared by cores 0 and 1 leaves core 1
       stale, because no rule covered an update requested by this stop.
     - medium
     - A hitting update invalidates every sharer, whichever stop requested
       it, and writes nothing.
     - ``+test=directed`` (``directed_local_update``); model run ``msg``
   * - S6
     - Four fills and an update to different sets of one bank: the update
       meets a scheduled write each cycle, and five flits take nine cycles.
     - medium
     - Data writes go through a 4-entry write queue that yields to an
       update's read until it is full. Queued writes take part in the
       same-set hold.
     - ``+test=bank_rate`` (6.03 cycles per group); bank unit bench
       (6 cycles)
   * - M1
     - Found by the message model: a flit that misses because an earlier
       install in its half evicted the line is acked before the victim's
       invalidate is accepted.
     - high
     - Completions leave each directory half in order.
     - ``+test=directed`` (``directed_completion_order``); model run
       ``msg``
