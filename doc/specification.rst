canterbury-ifr specification
============================

canterbury-ifr is the multicast invalidate-and-fill receiver of one ring stop
in a 128-core server processor. The processor has 32 stops of four cores
each on a bidirectional coherence ring. Each ring direction carries one
640-bit flit per cycle under credits, and each direction of the ack ring
one 64-bit slot per cycle. For every broadcast fill, update or invalidate
that reaches the stop, the block orders it against the lines in flight,
steers it through a 2x4 crossbar to one of four data banks, looks the line
up in a sharer directory, sends invalidates to the local cores, and sets the
stop's bit in the broadcast's ack. Flits for later stops pass through in 4
cycles.

The block is built in ASAP7 at 1.5 GHz as a top level, ``canterbury_ifr``,
with four copies of the bank partition ``ifr_bank`` and one directory
partition ``ifr_dir``. It holds 64 SRAM macros.

* The port-level behaviour, the formats, the protocols and the register map
  are given in the interface page. It is the page to verify from.
* The units, the partition ports and the cycle timing are given in the
  microarchitecture page.
* The timing constraints and the port budgets of the partitions are given in
  the constraints page.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - ``clk``
     - 666 ps at SS (0.63 V, 100 C) with 5% OCV, hold also at FF;
       uncertainty 20 ps setup, 8 ps hold
   * - ``pclk``
     - 10 ns, asynchronous to ``clk``
   * - Modes
     - ``func``, and ``shift`` with both clocks at 10 ns
   * - Port budgets
     - ring and ack 330 ps, core 270 ps, APB 4 ns
   * - Throughput
     - two flits per cycle when they fall in different banks and
       directory halves. Every update costs its bank two cycles that no
       fill can use, a read and a write (a completion alone when nothing
       is written), whatever its mask and whether it hits, and a flit that
       writes its directory entry (a hitting invalidate or a local fill)
       costs its half two cycles.
   * - Latency
     - at most 14 cycles from ring input pins to ack output pins,
       uncontended, for every bank
   * - Vt mix
     - SLVT at most 35% of cells at every level
   * - Utilization
     - 63% at start in both partitions; top channels at most 12 um
   * - Layers
     - partitions M1 to M5, top M1 to M7, M8 and M9 power
   * - Static IR drop
     - 3% per rail in total: 2% for the top and 1% for each partition,
       with 3.0 mW for each 256x128 macro and 1.8 mW for each 256x64 macro

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Macros
     - Cells at synthesis
     - Cells placed
   * - ``canterbury_ifr``
     - top
     - none
     - 45,750
     - 65,000
   * - ``ifr_bank``
     - ``u_bank0`` to ``u_bank3``
     - 8 ``fakeram_256x128``, 4 ``fakeram_256x64``
     - 30,471 each
     - 37,745 each
   * - ``ifr_dir``
     - ``u_dir``
     - 16 ``fakeram_256x128``
     - 33,412
     - 37,697

``LANES`` is 8. The block holds 201,046 cells at synthesis and about 253,700
placed, with scan flops, repair and buffers, against the 270,000 first
estimated; the cell count record in the run folder gives the counts and the
reason for the lane count.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Array
     - Macros
     - Organisation
   * - Bank data
     - 8 ``fakeram_256x128`` per bank
     - 256 sets x 2 ways x 512 bits; way ``w`` in macros ``4w`` to ``4w+3``
   * - Bank check bits
     - 2 ``fakeram_256x64`` per bank
     - 8 fields of 8 bits per line, one macro per way
   * - Bank tags
     - 2 ``fakeram_256x64`` per bank
     - two copies of one row per set holding both ways' 32-bit entries
   * - Directory
     - 16 ``fakeram_256x128``
     - two halves of 8 macros, two 64-bit entries per macro row

Every macro is single-ported. The tag array is made to act as one read and
one write port per cycle by keeping two copies and a 256-bit live-copy table
in flops: a lookup reads the live copy, and a write goes to the copy that is
not read in that cycle, which then becomes the live copy of its set.

Clocks, resets and modes
------------------------

``clk`` clocks everything except the APB registers, which run on ``pclk``.
The two domains meet only in the register block, through two-stage
synchronizers and a four-phase request and acknowledge handshake whose data
is held stable while it is sampled. ``rst_n`` and ``preset_n`` are each
synchronized in the top and applied synchronously, because the kit's scan
flops have no asynchronous reset. Each partition gets its own reset from a
two-register pipeline after the synchronizer, and leaves reset two cycles
after the top.

In ``shift`` mode both clocks run at 10 ns, ``scan_en`` and ``test_mode``
are 1, and every flop shifts on its chain. Clock gates take ``scan_en`` on
their test enable.

Protocol models
---------------

Ordering and coherence are checked by two Murphi models, which ``make model``
builds and runs outside CI. The message model follows the flits of both ring
directions through one stop, with their ack slots, the bank, the directory
and the core invalidates. The pipeline model follows the same rules cycle by
cycle through the two local queues, one bank with its write queue and
live-copy table, one directory half and the ack tracker. Both check that no
flit passes an older one to its line, that the bank and the directory see
every line's flits in one order, that every core which holds a line is
recorded and has taken its invalidate before the ack leaves, and that nothing
deadlocks. What each model leaves out, with its run times and state counts,
is listed beside the models.

Each of the fourteen broken variants fails on its own counterexample, and
each trace is a directed case of the testbench. The models settled these
points, which the interface page states:

* Directory completions leave each half in order. A flit that misses because
  an earlier install in its half evicted the line would otherwise be
  acknowledged before the victim's invalidate was accepted.
* A local update invalidates every sharer, the requesting core included.
* A ready ack takes its own slot or an empty one. An ack that waits for its
  own slot alone deadlocks once the slot has passed.
* Acks match on source and transaction number together.
* A source may reuse a transaction number once every stop has acknowledged
  the earlier broadcast, even while the old slot is still on the ring.
* The directory's same-set hold covers every flit of the set in stages 7 to
  10, as the bank's does, and stage 9 stalls on a core queue that is full at
  the start of the cycle.
* The round-robin pointer moves only when it breaks a tie.
* Cores must accept invalidates without waiting on ring traffic or acks. A
  core that waits on an ack before it accepts deadlocks the stop.

Floorplan
---------

The sizes below are derived by ``flow/plan.py`` (``make plan``) from the
synthesized partitions, at 63% starting utilization of the area that the
macros leave.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Macro area (um2)
     - Notes
   * - ``ifr_bank``
     - 171.072 x 187.920
     - 14,045
     - one row of eight data macros, 24 um above the south edge, as four
       face-to-face slice pairs; check-bit and tag pairs on the north edge
   * - ``ifr_dir``
     - 213.840 x 205.200
     - 22,472
     - four columns, two for each half, with a 37.2 um logic band
   * - ``canterbury_ifr``
     - 579.960 x 386.640
     - none of its own
     - aspect 1.500; banks in the corners, the directory at the north
       below a 2.16 um strip of rows for its core ports' buffers, the top
       region (213.84 x 167.29 um) south of it

In the bank, the way 0 and way 1 macros of each 128-bit slice face one
channel from its two sides (way 0 facing east, way 1 west), because each ECC
lane reads both ways of its slice in the same cycle and writes the same word
to both. The channels are 8.53, 9.29, 9.29 and 10.04 um wide from west to
east, widening toward the ports, and open at both ends, so that a slice's
wires can leave in both directions and climb to M5 over the macros. The
24 um of rows below the data row and the 80 um above it hold the rest of the
logic, with the ports on the east edge above the data row. The two check-bit
macros and the two tag macros stand as face-to-face pairs along the north
edge, west of the ports. The macros obstruct M1 to M4 and leave M5 free, so
no horizontal wire crosses the data row; in the plan's two-high columns
every such wire had to pass a 20 um band between the rows, which did not
route (design review finding B6).

The banks stand in the four corners, mirrored so that their ports face the
middle channel: bank 0 south-west (R0), bank 1 south-east (MY), bank 2
north-west (MX) and bank 3 north-east (R180). The channel between the north
and south banks is 10.8 um, which keeps the top on the row grid, and the
channels beside the directory are 11.988 um, both within the 12 um limit.
The keep-out spans 327.976 to 367.976 um in x and 134.656 to 174.656 um in
y, centred at 60% of the width and 40% of the height. Its upper edge lies
4.62 um below the directory's lower edge at 179.28 um, so no partition holds
a hole. The directory stands 2.16 um (eight rows) short of the north edge,
and those rows hold the buffers of the core ports, whose pins lie on that
edge. One M6 strap pair runs along them, since no strap of the 10.8 um
pitch crosses them. When the directory's synthesized area needs more height
than the keep-out leaves, the directory may fill up to 65% of its die before
the banks grow. The keep-out holds a placement blockage and routing obstructions on
M1 to M6.

Ring and ack pins stand on M6 on the west and east edges, below the
keep-out's lower edge (1 to 132.66 um), eastbound in the lower half of that
span and westbound in the upper half, so that their wires cross the south
banks on M6 and reach the top region without passing the directory or the
keep-out. The ring port registers are fenced along the top region's west and
east edges below the keep-out during global placement. Each crossbar
register toward a bank or a directory half is fenced above the keep-out's
lower edge on the side of its partition's pins: those of banks 0 and 2 and
of half 0 along the region's west edge, those of banks 1 and 3 and of half 1
in the strip between the keep-out and the region's east edge. Pins level with
the keep-out, and crossbar registers left of it, sent the westbound bus and
the east banks' buses through the 6.78 um then left between the keep-out and the
directory, which global route could not fill (design review finding B7).
Every port has a buffer. The middle channel holds no cells, because
legalization had put the buffers of pins over a bank there, off the straight
wire. Core pins are on M7 over the directory, and the APB, scan, clock, reset
and ``stop_id`` pins on M5 along the south edge.

Partitions route on M1 to M5, with their supply straps on M5 (0.12 um wide at
a 5.376 um pitch) as their supply pins. The top routes signals on M1 to M7,
and its grid runs on M5, M6 (0.288 um at 10.8 um), M7 (0.544 um at 10.8 um),
and M8 and M9 (1.6 um straps in pairs under 16 um bump pads). The bumps stand
on a 40 um pitch for each supply, VSS offset by 20 um from VDD, and their
positions are the feed points of the drop analysis.

The side pins of the two ring directions and the two ack directions (1,414
wires on each edge) run on M6 over the south banks. M6 has 64 nm pitch, so
the 131.66 um of edge that they use offers about 2,057 M6 tracks, of which
the pins take 69% and the grid some of the rest. The pass-through buses
cross the top region below the keep-out, because M7 runs north-south and no
east-west wire can cross it.

Clocking
--------

Each partition's tree is built to its own insertion delay, which its timing
views carry, and the top's tree drives each partition's ``clk`` pin early by
that delay, so that registers on both sides of a boundary are balanced. The
tree builder balances a partition's latest register (the
``max_clock_tree_path`` of its views) rather than its mean, which left the
partitions' registers 64 to 88 ps ahead of the top's (run 38); after the tree,
delay buffers before each partition's ``clk`` pin bring the partition's mean
to the mean of the top's registers. Each pin aims after the tree stage's
mean, 18 ps for the banks and 24 ps for the directory, since routing adds
more to the top's registers than to the partitions' pins; routed (run 107),
the partitions' registers stand 2 to 17 ps before the top's mean at every
corner. The flat timing of both levels, whose port budgets count from the
mean over both, still reads the top's inputs 20 ps and more worse in hold
than the top's own timing does, so the top's ECO balances its ring and ack
inputs to 25 ps of hold.
SRAM clock pins are taken off the tree builder's macro tree, and each SRAM
gets its own copy of the nearest ungated register leaf buffer, driven from
that buffer's input and placed beside the SRAM's clock pin, so that the SRAM
sees the leaf's latency without loading the leaf. Hanging the SRAMs on the
register leaves directly made one leaf 80 ps late. Hold is repaired at FF
with the SRAMs' 50 ps hold requirement.

.. list-table:: Insertion delays, in ps
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
     - Source
   * - ``ifr_dir``
     - 305.8
     - 231.2
     - 189.0
     - routed database, run 50
   * - ``ifr_bank``
     - 318.9
     - 242.6
     - 199.6
     - routed database, run 50
   * - ``canterbury_ifr`` registers
     - 582.5
     -
     -
     - clock tree stage, run 50

Each partition's timing views carry its insertion delay, and the top's tree
reads it from them. The top's placement reads the partitions' placed views,
and its clock tree and sign-off their routed views, each corner written in a
session of its own from an SDC without driving cells.

RTL freeze
----------

The RTL is frozen at commit ed1688b. Commit 75916e3 gave each direction's ack
tracker 32 entries behind a 32-cycle launch gap and made bank tag
injections beyond the word flip nothing, each with a bench run that failed
before it (``ack_rate``, ``ecc``), and commit ed1688b moved the tracker's
decisions onto its stored flags (-48.9 ps into the tracker, run 86). Every level has been routed from that
RTL. A later RTL change needs a reason from a report, a review finding or a
failing test, written in its commit. The bank's input
register keeps its clock gate on ``in_valid``: loading it on every clock
was tried, and moved the bank's worst setup end to its request inputs at
-22.8 ps on 75 ends (run 44), against -16.4 ps on 3 ends with the gate.

