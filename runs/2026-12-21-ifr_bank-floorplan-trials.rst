Bank floorplan trials, 2026-12-21
=================================

The bank's global route overflowed in every floorplan of runs 14 to 18,
because the SRAMs obstruct M1 to M4 and only M5, which is vertical, passes
over them, so every horizontal wire must pass through the 20 um band between
the macro rows. Five more floorplans were tried as trials in a scratch folder
at four threads, each from the committed netlist and SDC with the committed
stage scripts, measured by a global route with the committed layer
adjustments before any clock tree. None was made by make, and none is kept.

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Overflow (M2 / M3 / M4 / M5)
     - Total
     - Placed WNS (ps)
   * - base
     - committed columns, 19.9 um band
     - 24,713 / 566 / 25,400 / 953
     - 51,632
     - -1.4
   * - A
     - SRAMs turned (R90 and R270) in rows, pins facing three 34.6 um bands
     - 0 / 62 / 0 / 27
     - 89
     - 0.0
   * - D
     - eight data SRAMs in one south row, cells allowed in the channels
     - 9,498 / 3,717 / 12,627 / 6,742
     - 32,584
     - 0.0
   * - D2
     - D with placement blockages in the channels
     - 1,865 / 2,908 / 2,964 / 3,799
     - 11,536
     - 0.0
   * - D3
     - D2 on a 185.976 x 172.8 um die of the same area
     - 15,787 / 465 / 17,679 / 748
     - 34,679
     - 0.0
   * - E
     - six data SRAMs south, one data pair in the north-west corner
     - 11,760 / 903 / 13,259 / 1,349
     - 27,271
     - -125.9

Trial A nearly cleared global route, as expected from turning the wires that
cross the macros onto M5. Its detailed route wired every net but left 6,337
violations after eight rounds, 6,283 of them within 1 um of an SRAM pin edge:
an M4 short between the access via and the SRAM's M4 obstruction, and M4
spacing to the SRAM's supply rails, which stop 0.048 um from the pin edge.
These come from the macro view, which expects its pins to be reached along
M4 from the side, so no floorplan of turned SRAMs avoids them. Turned SRAMs
also put their supply rails parallel to the M5 straps, which then connect to
nothing.

Single macro columns at the west and east edges do not fit: the twelve SRAMs
need 840 um of column length, and the two edges give 376 um.

Trial D2 is the best arrangement in the committed orientations: it keeps
every pin reachable and meets setup at placement, but still overflows by
11,536 gcell edges, vertically at the tops of the channels (about 200 usable
tracks against 267 pin nets at each pin edge) and horizontally in the logic
area. It has no clock tree or repair in it yet.

Diagnosis
---------

The plan's arrangement of the twelve SRAMs cannot be routed on M1 to M5 at
63% starting utilization. Runs 16 to 18 and trials A, D2 and D3 are six
different attempts on the bank, each justified by the congestion map of the
one before, and none routes. The routing of the bank stays open with its best
figure (trial D2, 11,536 gcell edges of overflow at global route) and goes
back to the design review as a fault of the floorplan. The next trials are a
die aspect between D2 and D3 and the check and tag pairs moved out of the
crowded logic area.

Slice pairs
-----------

Every trial above kept the way 0 and way 1 macros of a 128-bit slice apart
(way 0 in the west column, way 1 in the east one), though each lane reads
both ways of its slice in the same cycle and writes the same word to both.
Every lane's 256 read bits and 128 write bits therefore crossed the die. A
count of the nets whose pins lie on both sides of a column, on trial S's
placement, gave 276, 994 and 598 nets for the west, middle and east columns,
against about 900 horizontal tracks in the band. Eight more trials were run
the same way (committed netlist and SDC, four or eight threads, global route
on the placed database without a tree):

.. list-table::
   :header-rows: 1

   * - Trial
     - Floorplan
     - Overflow (M2 / M3 / M4 / M5)
     - Total
     - Placed WNS (ps)
   * - S
     - the columns, with each slice's two macros facing one channel; check
       bits at the west edge, tags at the east edge
     - 16,292 / 787 / 17,312 / 1,093
     - 35,484
     - -42.0
   * - S2
     - S with exclusive fences holding each slice's registers in its channel
     - 334,558 / 346,402 / 297,492 / 192,457
     - 1,170,909
     - -151.2
   * - D4
     - one data row of four face-to-face slice pairs on the south edge,
       check-bit and tag pairs on the north edge
     - 6 / 793 / 8 / 1,077
     - 1,884
     - 0.0
   * - D5
     - D4 with the row's channels kept free of cells
     - 10 / 812 / 14 / 1,116
     - 1,952
     - 0.0
   * - D6
     - D4 with the row 24 um above the south edge, ports above the row
     - 5 / 127 / 9 / 153
     - 294
     - -0.8
   * - D6b
     - the row 44 um up, check-bit and tag pairs on the south edge
     - 3,030 / 495 / 4,132 / 847
     - 8,504
     - 0.0
   * - D7
     - D6 with the row 30 um up
     - 18 / 812 / 33 / 1,020
     - 1,883
     - 0.0
   * - D8
     - D6 with channels 8.53, 9.29, 9.29 and 10.04 um from west to east
     - 1 / 18 / 5 / 9
     - 33
     - 0.0

In S2 the fences left the control logic only the east channel, so global
placement packed it and the wires tripled. In D4 and D5 the overflow sat at
the north mouths of the row's channels, where all of a channel's wires left
through 9.3 um of M3 and M5; the macros offer M5 above them, but a wire in
a channel can reach it only beyond the row's ends. Raising the row to 24 um
opened the channels at both ends (D6), and the remaining overflow lay at the
south mouth of the east channel, nearest the ports, which D8 widened at the
cost of the west channel. D7 shows that the figure moves with small changes
of the row's height, so D8 was taken into the committed floorplan as the
start of the full flow, not as an optimum.
