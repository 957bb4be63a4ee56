Interface
=========

canterbury-ifr is the receiver of one ring stop. It takes flits from the two
ring directions, forwards those meant for later stops, applies fills, updates
and invalidates to its four data banks and its sharer directory, sends
invalidates to the four cores of the stop, and acknowledges each broadcast on
the ack ring. This page gives everything that can be seen at the ports and
registers. You can verify the block from it alone.

Clocks and resets
-----------------

Every port except the APB port and ``preset_n`` is synchronous to ``clk``
(1.5 GHz). The APB port is synchronous to ``pclk`` (100 MHz), which is
asynchronous to ``clk``.

``rst_n`` is the reset of the ring. It is asserted at every stop together,
is synchronized inside the block and released on ``clk``. ``preset_n`` resets
the APB registers alone, and is synchronized on ``pclk``. Both are active low
and may be asserted at any time. Each must be held low for at least four
cycles of its own clock.

In test mode (``test_mode`` at 1) both synchronizers are bypassed, so that the
reset pins reach the registers directly during scan capture.

Ports
-----

Widths are in bits. "West" and "east" are die edges. Input and output delays
are given against the clock of the port.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south
     - Main clock, 666 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - Ring reset, active low
   * - ``pclk``
     - in
     - 1
     - south
     - APB clock, 10 ns
   * - ``preset_n``
     - in
     - 1
     - south
     - APB reset, active low
   * - ``stop_id``
     - in
     - 5
     - south
     - This stop's number (0 to 31), static while ``rst_n`` is high
   * - ``ring_e_in_valid``, ``ring_e_in_flit``
     - in
     - 1, 640
     - west
     - Eastbound flit from the upstream stop
   * - ``ring_e_in_credit``
     - out
     - 1
     - west
     - One credit returned to the upstream eastbound sender
   * - ``ring_w_out_valid``, ``ring_w_out_flit``
     - out
     - 1, 640
     - west
     - Westbound flit to the downstream stop
   * - ``ring_w_out_credit``
     - in
     - 1
     - west
     - One credit from the downstream westbound receiver
   * - ``ring_w_in_valid``, ``ring_w_in_flit``
     - in
     - 1, 640
     - east
     - Westbound flit from the upstream stop
   * - ``ring_w_in_credit``
     - out
     - 1
     - east
     - One credit returned to the upstream westbound sender
   * - ``ring_e_out_valid``, ``ring_e_out_flit``
     - out
     - 1, 640
     - east
     - Eastbound flit to the downstream stop
   * - ``ring_e_out_credit``
     - in
     - 1
     - east
     - One credit from the downstream eastbound receiver
   * - ``ack_e_in_valid``, ``ack_e_in_slot``
     - in
     - 1, 64
     - west
     - Eastbound ack slot
   * - ``ack_e_out_valid``, ``ack_e_out_slot``
     - out
     - 1, 64
     - east
     - Eastbound ack slot
   * - ``ack_w_in_valid``, ``ack_w_in_slot``
     - in
     - 1, 64
     - east
     - Westbound ack slot
   * - ``ack_w_out_valid``, ``ack_w_out_slot``
     - out
     - 1, 64
     - west
     - Westbound ack slot
   * - ``core0_valid`` to ``core3_valid``
     - out
     - 1
     - north
     - Invalidate valid for each core
   * - ``core0_payload`` to ``core3_payload``
     - out
     - 48
     - north
     - Invalidate payload for each core
   * - ``core0_ready`` to ``core3_ready``
     - in
     - 1
     - north
     - Core accepts the invalidate
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - south
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - south
     - APB byte address
   * - ``apb_pwdata``
     - in
     - 32
     - south
     - APB write data
   * - ``apb_prdata``
     - out
     - 32
     - south
     - APB read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - south
     - APB response
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 13
     - south
     - One pin pair for each scan chain

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``ring_*``, ``ack_*``
     - 330 ps
     - 330 ps
   * - ``core*``
     - 270 ps
     - 270 ps
   * - ``apb_*``
     - 4 ns (``pclk``)
     - 4 ns (``pclk``)
   * - every other port
     - 330 ps
     - 330 ps

In scan shift mode every port has 4 ns against the 10 ns shift clock.

Flit format
-----------

A flit is 640 bits. Bit 0 is the least significant bit of the flit port.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 511:0
     - Line data, byte ``i`` in bits ``8*i+7:8*i``
   * - 575:512
     - Byte mask, bit ``512+i`` enables byte ``i``
   * - 639:576
     - Header (below, bit numbers within the header)

.. list-table:: Header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``opcode``
     - 0 fill, 1 update, 2 invalidate, 3 reserved (handled as invalidate)
   * - 2
     - ``broadcast``
     - 1 for a broadcast, 0 for a unicast
   * - 42:3
     - ``line``
     - Line address (physical address bits 45:6)
   * - 47:43
     - ``stop``
     - Destination of a unicast, last stop of a broadcast
   * - 52:48
     - ``source``
     - Stop that sent the flit
   * - 57:53
     - ``req_stop``
     - Stop of the requesting core
   * - 59:58
     - ``req_core``
     - Requesting core within ``req_stop``
   * - 63:60
     - ``txn``
     - Transaction number of the source, returned in the ack

A fill carries a whole line and its byte mask is ignored. An update writes
the bytes that its mask enables. An invalidate carries no data, and its data
and mask are ignored.

The line address is split as follows. The bank and the directory half come
from different bits, so every pair of bank and half occurs.

.. list-table::
   :header-rows: 1

   * - Field
     - Line address bits
   * - Bank
     - 1:0
   * - Bank set
     - 9:2
   * - Bank tag (30 bits)
     - 39:10
   * - Directory half
     - 2
   * - Directory set
     - 10:3
   * - Directory tag (31 bits)
     - {39:11, 1:0}

Taking and forwarding
---------------------

A flit is taken locally when it is a broadcast or a unicast whose ``stop`` is
``stop_id``. It is forwarded unless it is a unicast whose ``stop`` is
``stop_id`` or a broadcast whose ``stop`` is ``stop_id``. A broadcast whose
last stop is a later stop is therefore both taken and forwarded. Forwarded
flits leave unchanged and in their arrival order.

A flit that is forwarded and finds a downstream credit leaves on the far edge
4 cycles after it entered: a flit on the ``ring_e_in`` pins in cycle 0 is on
the ``ring_e_out`` pins in cycle 4. This holds whenever the downstream credit
that it spends was on the ``ring_*_out_credit`` pin no later than the cycle in
which the flit arrived. A flit whose credit comes later leaves 4 cycles after
that credit is on the pin.

Credits
-------

Each ring input has an 8-entry buffer. A sender may send one flit per credit
that it holds. The block pulses ``ring_*_in_credit`` for one cycle for each
buffer entry that is freed, which happens once the flit has left both the
forward queue and the local queue (a flit that needs only one of them frees
its entry when it leaves that one). The forward and local queues advance
independently. At most one credit is returned per cycle on each input.

After ``rst_n`` every sender's count is zero. The block waits 16 cycles after
its own reset ends and then returns 8 credits, one per cycle. The first
credit is on the pins 20 cycles after ``rst_n`` rises. The 16 cycles
cover the largest reset release skew between stops that the block allows
(4 cycles) plus the credit link delay (2 cycles) with margin, so a credit
never reaches a sender that is still in reset.

On the output side the block holds a count for each downstream receiver. It
starts at zero after reset, rises by one for each ``ring_*_out_credit`` pulse,
and falls by one for each flit sent. A flit is never sent without a credit.

The buffer sustains one flit per cycle on each input when the upstream sender
turns a credit into a flit within 2 cycles of the credit pulse.

Ack slots
---------

Each ack direction carries one 64-bit slot per cycle. A cycle with
``ack_*_valid`` at 0 is an empty slot.

.. list-table:: Ack slot
   :header-rows: 1

   * - Bits
     - Field
   * - 31:0
     - ``vector``, one bit for each stop
   * - 35:32
     - ``txn``
   * - 40:36
     - ``source``
   * - 63:41
     - Reserved, passed through unchanged

Acks travel in the direction of their flit. An eastbound flit (taken from
``ring_e_in``) is acknowledged on ``ack_e_out``, and a westbound flit on
``ack_w_out``. Only broadcasts are acknowledged. A unicast taken locally is
processed in the same way and gets no ack.

Slots pass through the block in exactly 4 cycles, whatever the flit traffic:
the slot on ``ack_e_in`` in cycle 0 is on ``ack_e_out`` in cycle 4, with at
most the block's own bit added, and an empty slot in cycle 0 is either still
empty in cycle 4 or carries one new ack of this block.

A broadcast's ack is ready once its bank and its directory half have both
completed it (see Completion). A ready ack leaves in the first slot that
passes the merge stage and is either

* a valid slot with the same ``source`` and ``txn``: the block sets bit
  ``stop_id`` of its vector, or
* an empty slot: the block fills it with ``vector`` holding only bit
  ``stop_id``, and the ``source`` and ``txn`` of the broadcast, with the
  reserved bits at zero.

Each broadcast is acknowledged exactly once. When several ready acks could
use the same slot, a matching ack goes first, then the ack that became ready
first, then the lowest tracker entry. Acks of different broadcasts can leave
in any order.

Completion
----------

A bank completes a flit when it has written its data macros (fill, update
hit), or has decided that nothing is to be written. A directory half
completes a flit when every invalidate that the flit sends has been accepted
on its core port (valid and ready in the same cycle), victims and
invalidate-alls included, and the entry write, if any, is done. The ack
therefore means that every targeted core has taken its invalidate. Each
directory half completes its flits in the order in which it processed them,
because a flit that misses on a line which an earlier install just evicted
must not be acknowledged before the victim's invalidate has been taken.

Uncontended latency
-------------------

With no other traffic, every taken broadcast is acknowledged 14 cycles after
it arrives: a flit on ``ring_e_in`` in cycle 0 gives its bit on
``ack_e_out`` in cycle 14, when an empty slot or the flit's own slot passes
the merge stage in cycle 12, and when every targeted core is ready. This
holds for every bank, direction and opcode.

Ordering
--------

Each direction's local flits are processed in arrival order. Between the two
directions the block keeps this rule: a flit never overtakes an older flit
of the other direction with the same bank and bank set, or with the same
directory half and directory set. Two flits that arrive in the same cycle
on the two inputs and meet on a bank set or a directory set are processed in
either order, which is free, but in the same order in the bank and in the
directory half. Any order that these rules do not fix, directly or through
other flits, is free, and no outcome depends on the order of two flits that
share no bank set and no directory set.

The block issues its local flits in one order that keeps these rules, and
each bank and directory half processes its flits in that order. Every state
change of a set is seen by the next flit to that set.

Bank behaviour
--------------

A bank holds 512 lines as 256 sets of 2 ways. Each way has a valid bit, a
30-bit tag with a parity bit, and 64 bytes of data in eight 64-bit words, each
word with an 8-bit SEC-DED code. Each set has a replacement bit. Reset clears
every valid bit and replacement bit, so that no bank state survives a reset.

.. list-table::
   :header-rows: 1

   * - Flit
     - Tag lookup
     - Action
   * - fill
     - hit
     - Write the whole line with fresh check bits
   * - fill
     - miss
     - Install: the lowest invalid way, else the way that the replacement
       bit names; write tag, set valid, write the line
   * - update
     - hit
     - Read the line, correct, merge the enabled bytes, write it back
   * - update
     - miss
     - Nothing
   * - invalidate
     - hit
     - Clear the valid bit
   * - invalidate
     - miss
     - Nothing

After every fill the set's replacement bit names the other way from the way
that was written.

A valid way whose tag fails its parity check is dropped: its valid bit is
cleared, it counts as a miss, and the bank's tag error counter rises by one
(once for each access, however many ways failed). A fill that drops a way
may install into it, since it is then the lowest invalid way.

An update that hits reads the eight words. A single-bit error in a word's
72-bit codeword, check bits included, is corrected before the merge, the
corrected word is written back, and the bank's correctable counter rises by
one (once for each access). If any word
holds an uncorrectable error, the update writes nothing, clears the line's
valid bit and the uncorrectable counter rises by one (the correctable counter
does not, even if other words were corrected). No word with an
uncorrectable error is ever written back under fresh check bits.

Fills and invalidates read no data, so they neither see nor count data
errors.

Directory behaviour
-------------------

The directory has 512 sets of 16 ways, in two halves of 256 sets. Each entry
holds a 31-bit tag, a valid bit and a 4-bit sharer vector (bit ``c`` for core
``c``) under a 7-bit SEC-DED code. "Local" below means that the flit's
``req_stop`` equals ``stop_id``.

.. list-table::
   :header-rows: 1

   * - Flit
     - Lookup
     - Action
     - Entry write
   * - invalidate
     - hit
     - Invalidate every sharer, clear the entry's valid bit
     - yes
   * - fill, local
     - hit
     - Add ``req_core`` to the sharers
     - yes
   * - fill, local
     - miss
     - Install the entry with ``req_core`` alone as sharer in the lowest
       invalid way, else in the replacement way; invalidate the victim's
       sharers at the victim's line address
     - yes
   * - fill, not local
     - hit
     - Invalidate every sharer, leave the entry
     - no
   * - update, local or not
     - hit
     - Invalidate every sharer, leave the entry
     - no
   * - any
     - miss
     - Nothing
     - no

The replacement way of a full set is the incoming directory tag's bits 3:0
XOR bits 7:4. It depends on the flit alone, so the outcome for one set never
depends on flits to other sets.

A flit sends at most one invalidate to each core. An entry with a single-bit
error (check bits included) is corrected, written back and counted once for
each access in the directory correctable counter. This costs the half one
extra cycle, and one more when the flit itself writes nothing, because the
write-back then takes a read slot. A hitting invalidate writes its entry back with the tag, the
valid bit at 0 and no sharers. If a flit matches more than one way, the
invalidates go to the union of their sharers and the lowest matching way is
the one written. If any of
the 16 entries read holds an uncorrectable error, the half sends the
invalidate-all code to every core in place of the flit's own invalidates,
clears every such entry (written back as all zeros), treats those ways as
invalid for the flit, and the uncorrectable counter rises by one.

After ``rst_n`` the directory clears all 512 sets, which takes 256 cycles,
then sends one invalidate-all on each core port. It accepts no flit until all
four have been accepted, because the cores may still hold lines that the
cleared directory does not record. Taken flits wait in the ring input buffers
meanwhile.

Core ports
----------

Each core port is a valid/ready channel. ``coreN_valid`` stays high with a
stable payload until ``coreN_ready`` is high at a clock edge, which transfers
the invalidate.

.. list-table:: Invalidate payload
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - Line address
   * - 46:40
     - Zero
   * - 47
     - Invalidate-all: 1 with bits 46:0 at zero (``48'h8000_0000_0000``)

A core must accept invalidates without waiting on ring traffic or on acks.
If a core's enable bit in ``CTRL`` is 0, its port shows no valid and its
invalidates are dropped as if accepted. ``coreN_valid`` is cleared or
restored one cycle after the synchronized enable changes, which is on the
third ``clk`` edge after the ``pclk`` edge that completes the write of
``CTRL``. Each core's invalidates from one directory half leave in that
half's processing order. Invalidates from the two halves interleave in any
order. When both halves push to one core in the
same cycle, half 0's invalidate goes first.

APB registers
-------------

The APB port follows AMBA APB with ``PREADY`` and ``PSLVERR``. Addresses are
byte addresses, and each register is 32 bits. Registers marked ``pclk`` reply
with no wait state. Reserved bits read 0. Registers marked ``clk`` are read
across the clock domains and reply with four wait states at the rated
clocks, and a debug read with more while flits keep its bank busy. Unmapped
addresses reply at once with ``PSLVERR`` at 1 and read data 0. An address
with bits 1:0 or 11:8 not zero is unmapped. Writes to read-only registers
are ignored without an error. ``apb_prdata`` is zero except in the cycle
that completes a read. A write takes effect on the edge that completes it.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - pclk
     - 0x4946_5201
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - pclk
     - 0x0000_001F
     - [3:0] core enables, [4] error count enable
   * - 0x008
     - ``STATUS``
     - RO
     - pclk
     - 0x0000_0001
     - [0] ``clk`` domain in reset, [1] injection armed
   * - 0x00C
     - ``INJ_CTRL``
     - RW
     - pclk
     - 0x0000_0000
     - [0] arm, [3:1] unit (0 to 3 banks, 4 directory), [4] kind
       (0 data codeword, 1 tag; bank only), [5] double
   * - 0x010
     - ``INJ_BITS``
     - RW
     - pclk
     - 0x0000_0000
     - [6:0] first bit, [14:8] second bit, [18:16] word
   * - 0x014
     - ``DBG_ADDR``
     - RW
     - pclk
     - 0x0000_0000
     - [7:0] bank set, [8] way, [11:9] word, [13:12] bank
   * - 0x018
     - ``DBG_LO``
     - RO
     - clk
     - 0
     - Bits 31:0 of the addressed word, corrected
   * - 0x01C
     - ``DBG_HI``
     - RO
     - clk
     - 0
     - Bits 63:32 of the addressed word, corrected
   * - 0x020
     - ``DBG_STATUS``
     - RO
     - clk
     - 0
     - [0] line valid, [1] correctable error in the word, [2]
       uncorrectable error in the word
   * - 0x040 + 0x10·b
     - ``BANKb_CE``
     - RO
     - clk
     - 0
     - [15:0] bank ``b`` correctable count
   * - 0x044 + 0x10·b
     - ``BANKb_UE``
     - RO
     - clk
     - 0
     - [15:0] bank ``b`` uncorrectable count
   * - 0x048 + 0x10·b
     - ``BANKb_TAG``
     - RO
     - clk
     - 0
     - [15:0] bank ``b`` tag parity error count
   * - 0x080
     - ``DIR_CE``
     - RO
     - clk
     - 0
     - [15:0] directory correctable count
   * - 0x084
     - ``DIR_UE``
     - RO
     - clk
     - 0
     - [15:0] directory uncorrectable count

The error counters saturate at 0xFFFF, count only while ``CTRL[4]`` is 1,
and are cleared by ``rst_n`` alone.

Error injection
~~~~~~~~~~~~~~~

Write ``INJ_BITS``, then ``INJ_CTRL`` with the arm bit at 1. The next write
of the chosen kind in the chosen unit that a flit causes flips the chosen bits
in the stored word, and the arm bit then clears by itself. ``DOUBLE`` at 0
flips the first bit alone, at 1 both bits (give two different bits).

The arm bit (and ``STATUS[1]``) reads 1 until the injection has been applied
and the hand-back across the clock domains is idle again. Writes to
``INJ_CTRL`` and ``INJ_BITS`` while it reads 1 are ignored without an error,
and an arm written after it reads 0 is always taken. Units 5 to 7 inject
nothing, and their arm bit clears by itself. A bit number beyond the word
flips nothing, and the injection still counts as applied.

.. list-table::
   :header-rows: 1

   * - Unit and kind
     - Write that takes it
     - Bit numbers
   * - bank, data codeword
     - The next fill or update write
     - 0 to 63 data bits of word ``WORD``, 64 to 71 its check bits
   * - bank, tag
     - The next tag write (a fill that installs)
     - 0 to 29 tag, 30 parity, 31 spare, of the installed way's entry
   * - directory
     - The next entry write of a flit's own entry (a write-back that only
       corrects an error takes none)
     - 0 to 30 tag, 31 valid, 32 to 35 sharers, 36 to 42 check bits, of
       the written entry

The directory clear after reset takes no injection. While the ``clk``
domain is in reset the arm bit is cleared.

Debug read
~~~~~~~~~~

``DBG_LO``, ``DBG_HI`` and ``DBG_STATUS`` read one word of a bank's data, as
``DBG_ADDR`` names it, through the bank's own read and correct path. A word
with an uncorrectable error is returned as it is stored, with
``DBG_STATUS[2]`` set. ``DBG_STATUS[0]`` is the stored valid bit of the way.
A debug read waits for a cycle in which no flit is issued to its bank, so a
full-rate stream to that bank delays it until the stream pauses. Each
read of the three registers makes its own bank access. The access is not
ordered against flits, so read while no flit is in flight for an exact
result. A debug read changes no state and counts no error. A word that has
not been written since power-up returns whatever the macros hold, so
``DBG_LO``, ``DBG_HI`` and ``DBG_STATUS[2:1]`` are undefined for it.

While the clk domain is in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Reads of ``clk`` registers reply at once with read data 0 and ``PSLVERR``
at 1 while ``STATUS[0]`` is 1, and a read that was waiting when the reset
came ends the same way. Registers of ``pclk`` work as usual. ``STATUS[0]``
stays 1 for 128 ``clk`` cycles after the ``clk`` domain leaves reset, so
that even a reset of four cycles is seen on ``pclk``. The arm bit of
``INJ_CTRL`` clears while ``STATUS[0]`` is 1.

While the pclk domain is in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``apb_pready`` is held at 0, so no transfer completes. A transfer started
in the first cycle after ``preset_n`` rises completes with one wait state.
``STATUS[0]`` restarts at 1 with the ``pclk`` domain and shows the ``clk``
domain's state two ``pclk`` cycles later, so a read of a ``clk`` register in
those two cycles replies with ``PSLVERR``. A ``preset_n`` withdraws a pending arm, although an injection
already handed to the ``clk`` domain in that cycle may still take place.

Reset of one domain alone
-------------------------

Every output is idle from the eighth ``clk`` cycle after ``rst_n`` falls
until the reset ends: no flit, no ack slot, no credit and no invalidate is
valid. ``rst_n`` alone clears the ring buffers, the queues, the ack tracker,
the bank valid and replacement bits, the error counters, and starts the
directory clear. Flits, ack slots and credits on the links at that time are
lost, as at every stop. ``CTRL``, ``INJ_BITS``, ``DBG_ADDR`` and the fields
of ``INJ_CTRL`` other than the arm bit keep their values.

``preset_n`` alone returns ``CTRL``, ``INJ_CTRL``, ``INJ_BITS`` and
``DBG_ADDR`` to their reset values on the first ``pclk`` edge of the
synchronized reset, the third after ``preset_n`` falls. Core enables and
error counting return to their reset value (enabled) on the third ``clk``
edge after that ``pclk`` edge, as after a write of ``CTRL``. Ring, bank and
directory traffic goes on.

What the block assumes
----------------------

* ``rst_n`` reaches every stop so that stops leave reset at most 4 cycles
  apart.
* A sender sends a flit only with a credit, and a stop's flits for a
  direction enter that direction in the order in which it must see them.
* A source launches a broadcast's ack slot 32 cycles after the broadcast
  leaves it, or earlier where that cycle already carries a slot, and removes
  its own slots when they return. The slot then reaches each stop at most
  32 cycles after its flit, less the cycles that the flit waited for credits
  on the way. An ack that is ready up to 22 cycles later than uncontended
  still merges into its own slot, so a flit may wait up to 22 cycles in all,
  for credits before this stop and in this stop's buffer and queues, less
  any cycles by which its slot was launched early. At the rates that the
  banks and halves allow, the ack of a flit that waited longer needs an
  empty slot.
* While flits of a direction wait longer than that, the ring leaves an
  empty slot in that direction in at least one cycle in four. That is the
  rate at which a stop takes the flits of one input when both inputs send
  updates to one bank. With fewer empty slots the late acks hold their
  tracker entries, and the direction stops issuing flits once all 32 are
  held (see the microarchitecture page, Top units).
* No broadcast reaches its own source. ``txn`` is not reused by a source
  until the earlier broadcast with that number has been acknowledged by
  every stop.
* Cores accept invalidates without waiting on ring traffic.
