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
