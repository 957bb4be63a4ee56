Bank placement, 2026-12-21
==========================

Runs 1, 2, 3 and 5 of the run table placed the first bank netlist (30,955
cells at synthesis, 11,060 flops, eight lanes) at the slow corner with the
functional constraints. Each run swapped the flops for scan flops, placed
globally with timing, stitched the two chains, repaired slew and capacitance
and legalized. From run 2 on, the placement stage also repairs setup before
it reports. Run 1 was made by hand from a trial die of 173.7 x 186.8 um in a
scratch folder. Runs 2 to 5 were made by ``make place-ifr_bank``.

Run 1: macros in one row, logic band on top
-------------------------------------------

The three macro columns stood on the south edge, with a 19 um logic band
along the north edge. With electrical repair alone, the worst path ran from
the input queue's read slot through the queue read to the stage 6 data
register::

    u_input_queue.read_slot[1]$_SDFF_PP0_/QN (SDFHx4_ASAP7_75t_SL)   47.0
    ... 16 stages, nine of them slew buffers of 90 to 130 ps ...
    stage6_byte_enable[63]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)          1410.1
    slack (VIOLATED)                                                -817.9

The placement picture showed the queue, stage 6 and the SRAM interfaces
spread over all four channels. A path from one channel to the next ran around
the 168 um tall columns through the band, so a stage 6 path could cross the
die twice. A setup repair on this placement, tried by hand, left -133.5 ps,
with the stage 6 paths to the tag SRAM address on top.

Run 2: setup repair in the flow, tag column at mid-height
---------------------------------------------------------

The placement stage now repairs setup, and the check and tag column was
raised to mid-height so that its address pins lay on the line of the data
macros' address pins. WNS was -96.1 ps, again on stage 6 into the macros'
address and enable pins.

Run 3: logic band between the macro rows
----------------------------------------

The band was moved from the north edge to the middle of the die, between the
lower and the upper row of each column. The upper rows are mirrored, so the
address and control pins of all twelve macros now face the band, and every
channel meets the band without a detour around a column. The check bits
stand below the band and the tags above it.

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - 1
     - band on top, no setup repair
     - -817.9
     - -607478.1
     - 6.2
   * - 2
     - band on top, tags at mid-height
     - -96.1
     - -10140.9
     - 13.7
   * - 3
     - band in the middle
     - -4.5
     - -10.7
     - 14.3
   * - 5
     - band in the middle, pins beside the middle channel
     - -30.8
     - -1346.8
     - 13.6

Run 5: pins next to the top's middle channel
---------------------------------------------

All bank ports were moved into the half of the east edge next to the channel
between the north and south banks, results nearest to it, so that the top's
tracker sees the far north banks' completions sooner. Between runs 3 and 5
the bank RTL and its constraints also changed, so the two runs are not a
clean comparison. The worst paths of run 5 start at the injection ports,
which carry 400 ps of input delay into the injection flip logic (times in
ps):

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Slack
     - Launch
     - Logic
     - Buffers
     - Wire
   * - ``inject_tag_flip``
     - ``inj_bit0``
     - -30.8
     - 400.0
     - 84.2
     - 92.9
     - 53.2
   * - ``inject_code_flip``
     - ``inj_bit0``
     - -30.1
     - 400.0
     - 126.5
     - 72.1
     - 49.5
   * - ``g_lane[7].u_lane.syndrome``
     - ``stage7_way0_line``
     - -7.9
     - 87.2
     - 468.7
     - 0.0
     - 72.6

The injection fields are static while an arm is high, so the RTL can
register them in the bank before use. That change, or a multicycle path
with its proof, is for the RTL and constraint owners. The lane syndrome path
is logic depth (469 ps) in the ECC.

Not run: clock tree, routing, the fast corner and the shift mode. Slack here
is at placement with ideal clocks and estimated wires.
