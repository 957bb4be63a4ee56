Top placement, clock tree and global route, 2026-12-21
======================================================

Runs 19, 20 and 22 of the run table placed the top netlist again around the
partitions' new placements, built its clock tree and routed it globally, by
``make place-canterbury_ifr`` and
``make -k route VIEW_STAGE_ifr_bank=4_cts``, at eight threads. Global route
overflowed, so the top was not routed in detail.

Run 19: placement
-----------------

The partitions' placed views changed (the bank's band blockages, the
directory's pins over its channels) and the top SDC no longer times the scan
ports in the functional mode. Placement gave WNS -8.5 ps, TNS -20.7 ps and
hold +22.6 ps at 184,151 um2 with the partitions, against -187.6 ps in
run 13.

Run 20: clock tree on the partitions' insertion delays
------------------------------------------------------

The top's tree reads each partition's insertion delay from its timing view
(``min_clock_tree_path`` and ``max_clock_tree_path``) and drives the
partition's ``clk`` pin early by it. The directory's views came from its
routed database (292.4 ps at SS), the bank's from run 16's clock tree stage
on estimated wires (354.5 ps at SS), because the bank does not route.

.. list-table:: Clock arrival at SS, early and late, in ps
   :header-rows: 1

   * - Pin
     - Arrival
   * - ``u_bank0/clk``, ``u_bank2/clk``
     - 210.2 to 238.4
   * - ``u_bank1/clk``, ``u_bank3/clk``
     - 227.4 to 258.7
   * - ``u_dir/clk``
     - 283.4 to 321.3
   * - top registers, mean
     - 639.8
   * - top registers, latest
     - 696.1

The partitions' own registers thus sit at about 580 to 610 ps, some 40 ps
before the mean of the top's. The tree is 19 levels deep, and the timer put
the top's registers 141.7 ps apart. Hold repair inserted 13,491 buffers and
left -2.1 ps. After repair, setup was -96.8 ps (TNS -3,894.9 ps), led by
``core1_ready`` into the directory's pin, which carries the directory's own
-68.8 ps miss, and by ``ack_w_in_valid`` into a clock gate's enable, which the
tree clocks 215 ps before the registers behind it.

Global route: overflow in the middle channel
--------------------------------------------

Global route on M2 to M7 overflowed by 289,213 gcell edges (M2 67,230, M3
23,964, M4 43,359, M5 22,299, M6 56,754, M7 75,607), with 18.8% of the die
over the router's fill limit. Summed over 10 um strips, 97% of the overflow
lay between y = 160 and 210 um, which holds the 10.8 um channel between the
north and south banks (y = 188.0 to 198.8 um), the directory's lower edge
(181.4 um) and the keep-out's upper edge (174.7 um). Along x it spread over
both middle channels, both side channels and the keep-out's upper left
corner, where the tightest area, (328.3, 169.9) to (330.6, 172.1) um, stood
at 1286% of what detailed routing can fill.

The ring and ack port registers, which the placement stage steers into the
ends of the middle channel, and the banks' 728 pins each, which the side
channels must reach on M4, put the top's whole port traffic into those
channels. The partitions obstruct M1 to M5 and the keep-out M1 to M6, so
only M6 and M7 cross the banks and only M7 the keep-out. This is a fault
of the plan's floorplan (12 um channels carrying the ring registers and the
bank ports), like the bank's band, and goes to the design review with it.

Run 22 repeated the tree and global route on the directory's views from its
run 21 ECO: setup -96.9 ps (TNS -5,082.0 ps), hold -1.2 ps after 13,524 hold
buffers, insertion 639.9 ps, and an overflow of 294,919 with the same
tightest area at 1305%. The rebuild of every level after the last script
changes gave these figures again.

Not run: detailed route, ECO, GDS and flat timing of the top, and the fast
corner's timing after the tree, which the session read only as the worst of
both corners.

Run 23: placement in a clean CI build
-------------------------------------

A clean clone at commit 57b13fa, with the one-line change to the index
queue, was built by ``make ci`` from an empty build folder. The partitions
placed to exactly the figures of runs 16 and 14 (bank -1.4 ps, directory
-39.9 ps), and the top to WNS -42.3 ps, TNS -65.9 ps, hold +26.2 ps, against
-8.5 ps in run 19 on the earlier netlist. The worst paths were not read in
this run; the spread between single top placements seen earlier in the day
is of the same size.

Runs 28 to 30: the new floorplan through the tree and global route
------------------------------------------------------------------

With the bank's data row (its pins above the row), the directory's south
pins off the keep-out's span, the ring pins level with the top region and
every port buffered, the top was built by ``make final-canterbury_ifr`` at
eight threads on the routed partitions' views (bank run 26, directory
run 27).

Run 28 placed it at WNS 0.0 ps and hold +27.9 ps on estimated wires
(183,748 um2 with the partitions). The tree's mean insertion was 568.4 ps
at SS, and after the tree setup was -108.2 ps; hold repair took 4,787
buffers, most of them on scan inputs. The first global route overflowed
the adjusted capacity by only 160 tracks (tightest area 120%), against
294,919 gcell edges in run 22.

On the global route's wires, setup fell to -331.7 ps (TNS -87,687 ps), with
hold -25.0 ps. A scratch session on the tree database listed the worst
ends:

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Slack (ps)
     - Wire (ps)
     - Distance (um)
   * - ``u_bank3/in_data[174]``
     - ``u_xbar.g_bank[3].u_bank_register.q[179]``
     - -328.3
     - 438.4
     - 214.7
   * - ``u_ring_west.requester_local[0]``
     - ``u_ring_west.u_input_register.q[633]``
     - -279.4
     - 350.2
     - 159.5
   * - ``u_ring_west.g_entry[1].u_entry_register.q[549]``
     - ``u_ring_west.u_input_register.q[549]``
     - -253.2
     - 508.0
     - 93.6
   * - ``u_ring_east.u_input_register.u_gate.u_icg/ENA``
     - ``ring_e_in_valid``
     - -108.7
     - 56.4
     - 233.8

The first path shows both causes. The crossbar register is clocked at
699.0 ps, 130 ps after the tree's mean and 150 ps after the bank's own
registers (224.0 ps at its pin plus 326.1 ps inside), and its QN inverter,
an ``INVx1``, drives 45 fF at a 529 ps slew. The input register's clock
gate takes ``ring_e_in_valid`` as its enable, as the bank's does, and is
clocked ahead of the registers that the 330 ps budget counts from.

Repair after global route inserted 7,725 buffers in 7,038 nets, resized
7,011 cells and added 4,816 hold buffers; the incremental route then
overflowed by 17,995 gcell edges and stopped (GRT-0232), up to 316% near
(346.6, 181.3) um, in the 6.8 um between the keep-out and the directory
(run 29). Run 30 left out setup repair after global route
(``repair_setup``); electrical and hold repair alone still left 16,842
edges, and the route stopped the same way.

The top is therefore not routed. Its clock tree must first put the
crossbar and ring registers at the partitions' register times, the clock
gate enables must not come straight from ports, and the long nets need
drivers sized on global-route wires at placement, before repair buffers
fit between the keep-out and the directory.

Run 32: rows cut in the middle channel
--------------------------------------

Early sign-off of run 28's placement failed its tap rule: 5.34% of the rows
lay more than 30 um from a tap (at most 2%), the first at (0, 189) um, in
the middle channel, whose placement blockage had removed the taps but left
the rows. The floorplan now cuts those rows as it cuts the ones across the
keep-out. Placed again (run 32, in a scratch folder with the committed
scripts at eight threads), the top passed early sign-off (placement,
constrained, exceptions and sdc), at WNS -11.2 ps and TNS -28.5 ps on
estimated wires.

Run 33: copies of the top's clock gates
---------------------------------------

The clock tree stage ran again on run 32's placement, in a scratch folder
with the committed scripts at eight threads, with the tree builder allowed to
copy integrated clock gates near their registers. It made 55 copies; hold
repair after the tree took 2,014 buffers against 4,787 in run 28, and setup
after repair was -101.9 ps. A scratch script listed each gate's clock arrival
against the mean of the registers it clocks: every register of the 640-bit
ring registers arrived between 597 and 606 ps, but the gates stood 50 to
118 ps ahead of them. The worst path ran from ``ring_e_in_valid`` into the
ring input register's gate: the port's 330 ps budget counts from the
registers' mean, the gate's clock was 141 ps earlier once derated, and the
gate asked 94 ps of setup, which left 81 ps for 185 um of wire from the pin.
The ring input and ack slot registers now load on every clock (their payload
is read only with the registered valid), and the top asks for gate copies.

Run 35: the new netlist on the old floorplan
--------------------------------------------

Rebuilt by ``make`` on the new netlist (before run 34), the top placed at 0.0 ps and its
tree at -19.6 ps after repair, but global route read -433.4 ps (TNS
-87,704.8 ps) before repair, and repair (7,879 buffers, 4,286 hold buffers)
overflowed by 73,018 and stopped (GRT-0232). A scratch probe wrote the
failing paths by register with their wire shares. The worst ran from the
crossbar register toward bank 3, placed at (323.6, 166.4) um left of the
keep-out: its QN drove 60.8 fF at 789 ps of slew to an inverter right of the
keep-out (527 ps of wire), because the westbound ring span and the east
banks' crossbar buses all had to pass the 6.8 um between the keep-out and
the directory. A second probe read the partitions' clock pins and a sample of
940 top registers on placement and global-route estimates: the top's
registers moved 33 ps later on global-route wires and the partitions' pins
7 to 10 ps, and ``repair_clock_tree`` recovered 28 ps of WNS, so clock
balance was not the cause.

Run 34: ring pins below the keep-out, crossbar registers fenced
---------------------------------------------------------------

In a scratch folder, the ring and ack pins moved below the keep-out's lower
edge (1 to 132.66 um) with the ring fences, and the crossbar registers
toward banks 0 and 2 were fenced along the region's west edge, those toward
banks 1 and 3 between the keep-out and the region's east edge, both above
the keep-out's lower edge. Global route then overflowed by 27 tracks at
WNS -133.2 ps, and with setup repair after it on again, left 26 tracks over
capacity (all with free tracks) at -170.2 ps, hold +6.4 ps. The worst end
was the crossbar register toward directory half 1, whose pins lie at the
directory's east end, right of the keep-out; both half registers are now
fenced with the bank registers of their side.

Run 36: detailed route, and the abstracts' obstructions
-------------------------------------------------------

``make final-canterbury_ifr`` with the half registers fenced reached
global route at -64.8 ps after repair (66 tracks over capacity, all with
free tracks) and hold -6.4 ps, and detailed route stopped at 187 violations.
146 of them were shorts between top wires and the directory's M5
obstruction at its south pins: the abstract's obstructions stood 0.023 um
beyond the die's south and north edges, under those pins. The rest lay at
half 1's pins, 57 of them at every third M5 track in the directory's east
channel. A scratch run that spread half 1's pins over the channel inside its
columns (run 37: the directory re-laid with equal slack, the top at 233
violations, 146 of them the same shorts and the rest at the keep-out's
south-east corner) was not kept. The abstracts now clip their obstructions
to the die.

Run 38: the first routed top
----------------------------

``make final-canterbury_ifr`` at eight threads, with the clipped
obstructions, on the partitions' routed views (bank run 26, directory
run 31). The tree's mean insertion was 567.1 ps at SS. Global route read
-178.2 ps before repair and -86.8 ps (TNS -6,588.8 ps) after it, with hold
+3.7 ps and 185 tracks over the adjusted capacity on 178 gcell edges, all
with free tracks. Detailed route left no violation.

On extracted wires before the ECO, setup was -93.4 ps and hold -41.9 ps.
The ECO with setup repair resized 6,639 cells (3,010 of them for another
threshold voltage alone) and added 2,111 buffers; it tore up 26,575 nets,
and detailed route still held 200 violations after 64 passes, so the stage
failed. The top's ECO now mends hold and limits alone: it routed 9,072 nets
again with no violation, and left setup at -164.3 ps (TNS -18,684.7 ps) and
hold at -7.0 ps on the top's own extraction. Final fill, the GDS merge with
both partitions' GDS, and flat timing followed (``make flat``, figures in
``runs/signoff/``).

The worst setup ends all run from the order unit's issue index registers
through the crossbar's request multiplexer into the crossbar registers
toward banks 1 and 3 and half 1, which stand right of the keep-out: the
multiplexer sits by the order unit, and its output crosses under the
keep-out on chains of ``BUFx2`` cells (one of them 141.5 ps into 8.7 fF)
that the ECO's slew repair added. The launch registers are clocked about
40 ps after the capturing ones.

Runs 39 and 40: two repair trials, not kept
-------------------------------------------

Run 39 repeated run 38's global route stage, in a scratch folder at six
threads, with setup repair priced at 20 times its default for speed
(``set_opt_config -area_per_period 20``): -82.4 ps and TNS -4,453.6 ps
after repair, against -86.8 ps and -6,588.8 ps, with 206 tracks over
capacity. Run 40 repeated the ECO on run 38's routed database with setup
repair limited to threshold-voltage swaps and the wires of swapped cells
kept: it swapped 17 cells, still routed 8,396 nets again, and left one
router violation.

Runs 41 to 43: partitions' clocks aligned, and the ECO
------------------------------------------------------

The own clock check on run 38 found the partitions' registers 64 to 88 ps
ahead of the top registers that face them: the tree builder balances a
partition's latest register (``max_clock_tree_path``), not its mean. The
clock tree stage now puts delay buffers before each partition's clock pin
until the pin stands its stated insertion delay ahead of the mean of the
top's registers (two buffers each; the banks' pins within 3.5 ps of their
aim and the directory's 15.1 ps past it). Run 41 (``make``, eight
threads): global route -72.4 ps (TNS -3,080.3 ps) after repair, against
-86.8 ps, hold +6.3 ps. Detailed route left six V6 spacing faults at ring
pins on the die's west edge, where the pins use 69% of the M6 tracks and
the router called for fewer wires over bank 0; a second run cleared them,
and detailed route now runs again where violations remain. On extracted
wires before the ECO, setup was -88.0 ps and hold -19.4 ps.

The ECO, mending hold and slew, routed 7,170 nets again and left one such
fault after a second run; a trial of the ECO stage alone (run 42) cleared
it on a third run, but setup fell to -265.0 ps: the slew repair had put
``BUFx2`` chains on long wires into the crossbar registers (one stage
248.5 ps). Run 43, the same ECO without slew repair (a trial at six
threads), routed 6,056 nets with no violation and left setup at -88.2 ps
(TNS -10,596.7 ps) and hold at -3.6 ps. The top's ECO now mends hold alone.
