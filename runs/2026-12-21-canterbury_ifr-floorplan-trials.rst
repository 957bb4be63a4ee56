Top floorplan trials, 2026-12-21
================================

Runs 19 to 22 had fenced the ring port registers into the ends of the
10.8 um channel between the north and south banks, and global route
overflowed by 294,919 gcell edges, 97% of it in that channel. Three trials
were run in a scratch folder from the committed top netlist and SDC, with
the partitions' placed views of the time (the bank's column floorplan), at
eight threads: floorplan, power grid and placement with the committed stage
scripts, then global route on the placed database without a tree or repair.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow (M2 / M3 / M4 / M5 / M6 / M7)
     - Total
     - Placed WNS (ps)
   * - T1
     - ring and ack pins level with the top's region (y 1 to 167 um) on
       both side edges; ring port registers fenced along the region's west
       and east edges instead of the channel
     - 13,754 / 8,014 / 7,783 / 9,570 / 14,929 / 52,817
     - 106,867
     - -239.4
   * - T2
     - T1 with the port buffers taken off ports whose pins lie over a
       partition
     - 4,577 / 211 / 1,899 / 119 / 2,580 / 11,450
     - 20,836
     - -106.8
   * - T3
     - T2 with the middle channel a placement blockage, and placement
       density 0.55 instead of 0.65
     - 54 / 1 / 31 / 1 / 14 / 43
     - 144
     - 0.0

In T1 the worst paths were the ring ports, with wires two to three times the
distance between pin and register (``ring_e_out_flit[175]``: 184.8 um apart,
523.9 um of wire, -239.4 ps). A count of the cells between x = 0 and 60 um,
y = 140 and 220 um, found 707 output and 171 input port buffers and 842
repair buffers: no row lies under a pin over a bank, so legalization had put
each port's buffer in the nearest rows, the west end of the middle channel,
up to 140 um off the straight wire. T2 took those port buffers off, and its
worst paths still ran twice their distance through 2,289 repair buffers that
legalization had put in the same channel. T3 made the channel a placement
blockage, so that the nearest rows on such a wire are the side channel on
its way, and lowered the density so that the logic beside the keep-out
spread.

The placement script of T2 and T3 had a fault: its test for a pin over a
partition also matched the supply ports, whose nets reach every cell, so it
took off the port buffers of every port (1,806 and 1,933), not only of the
ring and ack ports. The committed script looks at signal ports alone; the
top's full run after the bank's new floorplan measures it with the APB,
scan and clock ports buffered again.
