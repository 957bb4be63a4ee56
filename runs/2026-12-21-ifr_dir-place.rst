Directory placement, 2026-12-21
===============================

Runs 2, 3 and 4 of the run table placed the first directory netlist (32,751
cells at synthesis, 6,095 flops) at the slow corner with the functional
constraints, by ``make place-ifr_dir``. The stage swaps the flops for scan
flops, places globally with timing, stitches the two chains, repairs slew,
capacitance and setup, and legalizes.

Run 2: logic band along the north edge
--------------------------------------

The four macro columns stood on the south edge with a 35 um band along the
north edge. WNS was -409.8 ps, on the half's stage 6 decision into the
macros' chip enables. The path's cells zigzag between the channels on both sides of half 1's first
column and the band above it (places in um):

.. list-table::
   :header-rows: 1

   * - Cell
     - x
     - y
     - Where
   * - ``remap19841``
     - 152.0
     - 62.6
     - channel between the half 1 columns
   * - ``rebuffer6056``
     - 151.9
     - 166.1
     - band
   * - ``rebuffer6057``
     - 112.6
     - 166.1
     - band
   * - ``remap20049``
     - 112.2
     - 77.8
     - channel west of half 1
   * - ``u_half1.g_macro[7].u_sram.u_ram/ce_in``
     - 
     - 
     - end, slack -409.8 ps

The failing-path summary gave a path length of 1,097 um for ends 75 um apart.
Each half's macros face three channels, and every crossing between them went
round a 168 um column.

Run 3: logic band between the macro rows
----------------------------------------

As in the bank, the band moved to the middle of the die, with the upper rows
mirrored so that all sixteen macros' address pins face it. WNS fell to
-173.9 ps. The worst paths now started at ``core_ready``, which carries
320 ps of input delay and feeds the completion queues of both halves and the
core queues 150 um away.

Run 4: die reshaped by the top's plan
-------------------------------------

The top's height was brought onto the row grid, which narrowed the directory
from 215.8 to 213.8 um and raised it from 203.0 to 205.2 um. The netlist was
the same. WNS was -30.0 ps, TNS -665.8 ps, against -173.9 and -17440.5 in
run 3, so the spread between two placements of one netlist is large here,
and a single run decides little below some 50 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - 2
     - band on the north edge
     - -409.8
     - -270123.4
     - 19.4
   * - 3
     - band in the middle
     - -173.9
     - -17440.5
     - 18.1
   * - 4
     - band in the middle, die 213.8 x 205.2 um
     - -30.0
     - -665.8
     - 18.5

The paths left in run 4 are for the RTL and constraint owners (times in ps):

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Slack
     - Launch
     - Logic
   * - ``g_core[1].u_queue.count``
     - ``core_ready``
     - -30.0
     - 320.0
     - 199.9
   * - ``u_half0.u_completion.count``
     - ``core_ready``
     - -27.2
     - 320.0
     - 215.7
   * - ``u_half1.lookup_error``
     - ``u_half1.array_data``
     - -24.8
     - 97.9
     - 435.5
   * - ``core_payload``
     - ``g_core[3].u_queue.head``
     - -18.0
     - 47.4
     - 105.4

``core_ready`` reaches the completion and core queues through some 200 ps of
logic after its 320 ps budget, ``lookup_error`` is 436 ps of logic after the
SRAM output register, and ``core_payload`` leaves the core queue's head
multiplexer without a register.

Not run: clock tree, routing, the fast corner and the shift mode.
