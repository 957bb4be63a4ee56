Microarchitecture
=================

This page describes the units inside each level, their ports and their
cycle timing. The port-level behaviour is in the interface page, and that
page is the authority wherever the two seem to differ.

Levels and files
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Macros
     - RTL folder
   * - top
     - ``canterbury_ifr``
     - one
     - none
     - ``rtl/top``
   * - bank partition
     - ``ifr_bank``
     - ``u_bank0`` to ``u_bank3``
     - 8 ``fakeram_256x128``, 4 ``fakeram_256x64``
     - ``rtl/bank``
   * - directory partition
     - ``ifr_dir``
     - ``u_dir``
     - 16 ``fakeram_256x128``
     - ``rtl/dir``

Shared wrappers live in ``rtl/common``: ``ifr_sram_256x128`` and
``ifr_sram_256x64`` (the only modules that name a macro), ``ifr_clock_gate``
(the only one that names a clock gate cell), ``ifr_sync`` (two-stage
synchronizer) and ``ifr_reset_sync``. RTL is Verilog-2005 with one module
per file, named after the module, and synchronous active-low resets. Wide
registers that load on an enable are clocked through ``ifr_clock_gate``,
with ``scan_en`` on its test enable. The two exceptions are the ring input
register and the ack slot register at the top's ports
(``ifr_port_register``), which load on every clock: their payload is read
only in a cycle whose registered valid is set, and a port valid on a clock
gate's enable met a gate that the tree clocks ahead of its registers
(-101.9 ps after the top's clock tree, run 33).

Cycle numbering
---------------

Cycle numbers count clock edges from the edge that captures a flit in the
ring input register (edge 1). "Stage k" is the logic that ends in a register
loaded on edge k. An SRAM whose address is presented in stage k samples it
on edge k, and its read data is captured in a register on edge k+1.

.. list-table:: Uncontended update, the longest case
   :header-rows: 1

   * - Edge
     - Register loaded
     - Unit
   * - 1
     - Ring input register
     - ``ifr_ring_in``
   * - 2
     - Ring buffer entry (forward and local queue)
     - ``ifr_ring_in``
   * - 3
     - (issue decision, no register of the flit)
     - ``ifr_order``
   * - 4
     - Crossbar register toward the bank and the directory half
     - ``ifr_xbar``
   * - 5
     - Partition input register
     - bank, directory
   * - 6
     - SRAM address (pending-write check and read)
     - bank, directory
   * - 7
     - SRAM output register
     - bank, directory
   * - 8
     - Tag compare, way select, ECC syndrome
     - bank, directory
   * - 9
     - Correction and byte merge; directory invalidate decision and core
       port register
     - bank, directory
   * - 10
     - Encode and SRAM write; completion into the partition output register
     - bank, directory
   * - 11
     - Completion join in the ack tracker
     - ``ifr_tracker``
   * - 12
     - Ack slot merge register
     - ``ifr_ack``
   * - 13
     - Ack transport register
     - ``ifr_ack``
   * - 14
     - Ack output register
     - ``ifr_ack``

Forwarded flits use edges 1 (input register), 2 (buffer entry), 3 (forward
mid-die register) and 4 (output register). Ack slots use edges 1 (ack input
register), 2 (merge register), 3 (transport register) and 4 (output
register), so a slot that enters on edge 11 of a flit's timeline is merged
on edge 12. A broadcast's own slot, launched by its source 32 cycles after
the flit, is on the ack input pins in cycle 32, enters on edge 33 and is
merged on edge 34, unless the flit waited for a credit before this stop.
An ack that is ready by edge 33, 22 cycles after the uncontended edge 11,
still takes it.

Bank partition ports
--------------------

All inputs come from top registers and all outputs leave from bank
registers, so each boundary path has a whole cycle less the budget of the
other side.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, already synchronized by the top
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains of the partition (outputs tied low in RTL)
   * - ``in_valid``
     - in
     - 1
     - A request in this cycle
   * - ``in_op``
     - in
     - 2
     - 0 fill, 1 update, 2 invalidate, 3 debug read
   * - ``in_set``
     - in
     - 8
     - Bank set
   * - ``in_tag``
     - in
     - 30
     - Bank tag. For a debug read, bits 2:0 are the word and bit 3 the way
   * - ``in_data``
     - in
     - 512
     - Line data
   * - ``in_mask``
     - in
     - 64
     - Byte mask (update only)
   * - ``in_id``
     - in
     - 6
     - Ack tracker id ``{direction, entry[4:0]}``, direction 1 for
       westbound, returned with the completion
   * - ``in_credit``
     - out
     - 1
     - One input queue entry freed
   * - ``done_valid``, ``done_id``
     - out
     - 1, 6
     - Completion of a fill, update or invalidate
   * - ``dbg_valid``
     - out
     - 1
     - Debug read result valid (one cycle)
   * - ``dbg_data``
     - out
     - 64
     - Corrected word
   * - ``dbg_status``
     - out
     - 3
     - [0] line valid, [1] correctable, [2] uncorrectable
   * - ``count_ce``, ``count_ue``, ``count_tag``
     - out
     - 1 each
     - One-cycle error events, at most one each per access
   * - ``inj_arm``
     - in
     - 1
     - Injection armed for this bank (level, qualified)
   * - ``inj_kind``, ``inj_double``
     - in
     - 1, 1
     - 0 codeword, 1 tag; flip one or two bits
   * - ``inj_bit0``, ``inj_bit1``, ``inj_word``
     - in
     - 7, 7, 3
     - Bits to flip and the word of the line
   * - ``inj_done``
     - out
     - 1
     - One-cycle pulse when the injection has been applied

The bank's input queue has 4 entries. After reset the bank pulses
``in_credit`` four times, once per cycle, and the top's count for the bank
starts at zero. A credit is returned when an entry leaves the queue for the
SRAM read stage.

Bank pipeline
~~~~~~~~~~~~~

* Stage 5: partition input register, then the input queue.
* Stage 6: the queue head is checked against every write still pending in
  stages 7 to 10 and in the write queue for the same set. It is held while one
  exists. Otherwise the tag array's live copy is read (every op), and for an
  update or a debug read both ways' data and check macros are read.
* Stage 7: SRAM output registers (tags 64 bits, data 1024, check 128),
  loaded only in the cycle after a read, since the macros give undefined data
  without an enable.
* Stage 8: tag compare with parity, way select, ECC syndromes of the selected
  way's eight words (``LANES`` lanes).
* Stage 9: correction and byte merge.
* Stage 10: encode, data write, completion. A data write goes straight to
  the macros when the write queue is empty and no update read takes the
  macros in that cycle, and otherwise into the write queue (4 entries), which
  yields the macros to an update's read until it is full. Completion is
  reported on the edge that writes the macros.
* Tag writes (installs) go to the copy that is not read in that cycle, and
  the live-copy table then names that copy for the set.

Valid bits (512), replacement bits (256) and the live-copy table (256) are
flops, and the live-copy table resets to copy 0. A tag write goes to the copy
that is not live for the set of the flit at the head of the queue, whether or
not that flit issues in the cycle, so the choice never depends on the hold
decision. If both ways hit, way 0 is taken. When a write drained from the
write queue and a completion without a write meet in one cycle, the
completion takes ``done_valid`` and the drain waits one cycle. Error events
leave on edge 10 even when the write is queued.

Each word is protected by a Hsiao (72,64) code: the check columns are the 56
weight-3 columns in order, then the eight rotations of ``0x1f``. The check
byte of word ``w`` is bits ``8w+7:8w`` of the way's check macro row, and
injection bits 64 to 71 are its check bits 0 to 7. The tag parity bit is the
XOR of tag bits 29:0, and bit 31 is written 0 and never checked. The
injection fields are registered one cycle after ``inj_arm`` rises.

``LANES`` is 8, one lane per word. The lanes are generated over ``LANES``,
but a value of 4, which would process a line in two beats, is not built,
because eight lanes already come nearest the planned cell count (see the run
records). A data write holds the eight data words with their check bits for one
way, so it goes to that way's four data macros and its check macro.

Directory partition ports
-------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``, ``scan_en``
     - in
     - 1
     - As in the bank
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Scan chains
   * - ``h0_valid``, ``h1_valid``
     - in
     - 1
     - A request for half 0 or 1
   * - ``h0_op``, ``h1_op``
     - in
     - 2
     - 0 fill, 1 update, 2 invalidate
   * - ``h0_set``, ``h1_set``
     - in
     - 8
     - Directory set within the half
   * - ``h0_tag``, ``h1_tag``
     - in
     - 31
     - Directory tag
   * - ``h0_local``, ``h1_local``
     - in
     - 1
     - The requesting stop is this stop
   * - ``h0_core``, ``h1_core``
     - in
     - 2
     - Requesting core
   * - ``h0_id``, ``h1_id``
     - in
     - 6
     - Ack tracker id, as in the bank
   * - ``h0_credit``, ``h1_credit``
     - out
     - 1
     - One input queue entry of the half freed
   * - ``h0_done_valid``, ``h0_done_id``, and the same for ``h1``
     - out
     - 1, 6
     - Completion
   * - ``core_valid``, ``core_payload``, ``core_ready``
     - out, out, in
     - 4, 4x48, 4
     - The four core ports, wired straight to the top's pins
   * - ``core_enable``
     - in
     - 4
     - Synchronized ``CTRL[3:0]``
   * - ``count_ce``, ``count_ue``
     - out
     - 2 each
     - One-cycle error events, bit ``h`` for half ``h``, at most one each
       per access
   * - ``inj_arm``, ``inj_double``, ``inj_bit0``, ``inj_bit1``
     - in
     - 1, 1, 7, 7
     - Injection for the directory
   * - ``inj_done``
     - out
     - 1
     - Injection applied

Each half has a 4-entry input queue and returns its 4 credits only after the
clear and the four invalidate-alls after reset.

Directory pipeline (each half)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Stage 5: partition input register, then the input queue.
* Stage 6: held while a write to the same set is pending in stages 7 to 10;
  otherwise read all eight macros of the half (1,024 bits).
* Stage 7: SRAM output register.
* Stage 8: 16 syndromes and 16 tag compares on the raw entries. A nonzero
  syndrome replays this stage once on corrected entries (one extra cycle).
* Stage 9: action, new entry, invalidate mask and payload. Invalidates are
  pushed into the core queues; an invalidate to an empty queue goes straight
  to the port register, so the core sees it in cycle 10. The half stalls
  here while a targeted core queue is full.
* Stage 10: write-back of every macro whose entries change (the flit's way,
  corrected entries, cleared uncorrectable entries), and completion once
  every invalidate of the flit has been accepted. A per-half completion
  queue keeps flits whose invalidates are still waiting; completions leave
  it in order.

Each core has a 4-entry queue fed by both halves: a port register, which
drives ``coreN_valid`` and ``coreN_payload`` straight from a flop, with a
three-slot ring behind it. Half 0 pushes first when both halves target one
core in a cycle, so half 1 needs two free slots whenever half 0 has a flit
in stage 9.

Details of the halves:

* The SRAM output register keeps bits 42:0 of each entry (688 bits), since
  bits 63:43 are written as zero and never read.
* Stage 8 also decodes the replacement way one-hot.
* Stage 9 stalls while any core that shares any valid way of the set has a
  full queue (all four cores after a correction pass), which keeps the
  invalidate mask off the pipeline enables. It also stalls while the 8-entry
  completion queue is full.
* A read whose data stage 7 cannot take, because stage 9 stalls, is dropped
  and made again, and a flit read behind it waits in a one-entry retry
  register. A stage-10 write takes the macros from any read in that cycle.
* The same-set hold counts every flit of the set in stages 7 and 8, a flit
  that may write in stage 9 (invalidate, local fill, or any error), and an
  actual write in stage 10.
* The core ready inputs reach only the last gate in front of each register
  they affect. Every core queue register works out its next value for both
  a ready and a waiting core from its own state, and the ready picks one.
  The completion queue applies a cycle's accepts to its head and its
  per-entry waiting bits in the next cycle, from registers, so the ready
  reaches only ``done_valid`` and the last-accept registers in its own
  cycle. The precomputed outcomes are kept nets, so that synthesis does not
  fold the ready back into the cones. Completion timing is unchanged.
* The stage 8 error flag is four registers, one for each pair of macros,
  which stage 9 joins.
* Entries are protected by a Hsiao (43,36) code. Data bit ``b`` uses the
  ``b``-th weight-3 column in increasing order, bit 35 uses ``7'h1f``, and
  the check bits are entry bits 42:36, so a zero entry is a valid codeword.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``canterbury_ifr``
     - Pins, partition instances, wiring
   * - ``ifr_ring_in``
     - One per direction: input register, 8-entry buffer, forward queue
       with the mid-die and output registers, local queue, credits in and
       out
   * - ``ifr_order``
     - Age matrix between the two local queues, hold rule, issue of up to
       two heads per cycle, round-robin tie break, bank and half credit
       counters
   * - ``ifr_xbar``
     - 2x4 crossbar registers toward the banks and 2x2 toward the
       directory halves, debug read insertion
   * - ``ifr_tracker``
     - 32 entries per direction, reserved at issue, joined on bank and
       half completion
   * - ``ifr_ack``
     - One per direction: ack input, merge, transport and output registers
   * - ``ifr_csr_apb``
     - APB slave and the ``pclk`` registers
   * - ``ifr_csr_core``
     - ``clk`` side: error counters, read handshake, debug read engine,
       injection hand-off
   * - ``ifr_reset``
     - Reset synchronizers and the reset pipeline to the partitions

Partition credits are counted from zero after reset and are accepted in
the cycle in which they arrive, because a half that waited one more cycle
for each credit would take only 0.8 flits per cycle. A partition therefore
drives ``in_credit`` from a register loaded on the edge on which the entry
leaves its queue. The downstream ring credit is registered twice after the
far-edge pin, and the second register feeds the send decision. Buffer and
tracker entries are allocated lowest index first. The completions of the
bank and the half only set the entry's flags on edge 11; a unicast frees
its entry on edge 12, and a broadcast on the edge of its ack merge. The
order of the ready entries is stored one edge after the entry becomes
ready, and the tracker's output applies that edge's update, so that the
partitions' outputs reach no logic beyond the flags. After
reset the round-robin pointer favours the eastbound head. ``dbg_grant`` is a
registered pulse in the cycle in which the debug read sits in the issue
register, and the register file drops ``dbg_req`` on the edge on which it
samples it.

The tracker size follows from the launch gap. A broadcast's entry is
reserved on edge 3 and, when its ack merges into its own slot, freed on
edge 34, so it is held for 31 cycles and can be reserved again by the issue
decision that loads on edge 35, 32 cycles after the first. One broadcast
per cycle in each direction therefore needs 32 entries. An ack that misses
its own slot keeps its entry until an empty slot passes, and issue in its
direction stops while all 32 are held.

The arrival stamps of the plan are kept as a relative-age matrix: for every
pair of an eastbound and a westbound buffer entry one bit says which is
older, and two entries that arrived in the same cycle are of equal age. The
matrix never wraps, however long a flit waits.

CSR block
---------

``ifr_csr`` holds both sides of the register file and their crossings
(``ifr_csr_apb`` on ``pclk``, ``ifr_csr_core`` on ``clk``). Its ``clk``
side ports are below. Injection fields are shared by all units and are
stable while any arm is high. Debug fields are stable while ``dbg_req`` is
high.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_enable``
     - out
     - 4
     - Synchronized ``CTRL[3:0]``
   * - ``bank_count_ce``, ``bank_count_ue``, ``bank_count_tag``
     - in
     - 4 each
     - Bank error events, bit ``b`` for bank ``b``
   * - ``dir_count_ce``, ``dir_count_ue``
     - in
     - 2 each
     - Directory error events, one bit per half
   * - ``bank_inj_arm``, ``bank_inj_done``
     - out, in
     - 4, 4
     - Injection arm and done for each bank
   * - ``dir_inj_arm``, ``dir_inj_done``
     - out, in
     - 1, 1
     - Injection arm and done for the directory
   * - ``inj_kind``, ``inj_double``, ``inj_bit0``, ``inj_bit1``, ``inj_word``
     - out
     - 1, 1, 7, 7, 3
     - Injection fields
   * - ``dbg_req``
     - out
     - 1
     - A debug read is wanted; held until ``dbg_grant``
   * - ``dbg_bank``, ``dbg_set``, ``dbg_way``, ``dbg_word``
     - out
     - 2, 8, 1, 3
     - Debug address
   * - ``dbg_grant``
     - in
     - 1
     - The debug read was issued to its bank in this cycle
   * - ``bank_dbg_valid``, ``bank_dbg_data``, ``bank_dbg_status``
     - in
     - 4, 4x64, 4x3
     - Debug results from the banks

``ifr_reset`` synchronizes ``rst_n`` on ``clk`` and ``preset_n`` on ``pclk``
(both bypassed by ``test_mode``), and drives a reset register for the top
logic and a separate two-stage reset pipeline for each partition, so that
the partitions leave reset two cycles after the top.
