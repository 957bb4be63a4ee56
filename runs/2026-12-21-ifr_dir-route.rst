Directory clock tree, routing and ECO, 2026-12-21
=================================================

Runs 14 to 18 and 21 of the run table took the directory from placement to
GDS at eight threads, by ``make cts-ifr_dir``, ``grt-ifr_dir``,
``drt-ifr_dir``, ``eco-ifr_dir`` and ``final-ifr_dir``, on the netlist
synthesized from the latest directory RTL (33,412 cells, 6,169 flops). Run
18 routed with no router violation and run 21 mended the scan enable's slews
in the ECO stage, but setup still misses by 67.7 ps on the core ready inputs,
whose cause is in the RTL and the port budget.

Run 14: clock tree
------------------

The sixteen SRAM clock pins were taken off ``clk`` before the tree and then
given a leaf buffer each, as in the bank (see the bank's record of the same
day). The tree reached the registers at 373 to 382 ps with 9.1 ps of skew,
13 levels deep, and hold closed at +2.7 ps over SS and FF with 2,491 hold
buffers. Setup after repair was -111.3 ps.

Runs 15 and 16: global route overflow in the middle channel
-----------------------------------------------------------

With layer adjustments of 0.35, 0.25, 0.2 and 0.2 on M2 to M5, global route
overflowed by 7,929 gcell edges, at 30% overall use. Summed over 20 um
squares, the overflow lay at x = 100 to 120 um, y = 120 to 160 um, which is
the mouth of the middle channel above the band. Its nets were SRAM read
data into ``array_data`` and the core queues' inputs, each overflowing on
some 70 gcells. Run 16 lowered the adjustments to 0.2, 0.1, 0.1 and 0.1,
and the overflow fell to 1,840, still in that channel, at capacity 24 against
a use of 25 to 26.

Run 17: middle channel as wide as the others
--------------------------------------------

The middle channel was 16 um, three fifths of the channels inside the halves,
though it also faces two SRAM columns and holds the core queues. With
channel weights 2, 4, 4, 4, 2 it became 20 um. The middle channel cleared,
but 1,304 of the remaining 1,424 overflowing edges were zero-capacity M4
gcells along the north and south die edges, about 28 each on some 50 port
nets (``h0_done_id[3]``, ``core_payload[21]``, ``scan_in[0]``). Their M5 pins
stood over a macro, and global route reached them along the edge on M4 over
the macro, where it has no track.

Run 18: pins over the channels, routed
--------------------------------------

The edge pins are now placed on the channels' tracks alone, 0.5 um clear of
each macro column. Placement gave -39.9 ps (TNS -2,016.9 ps), against -78.7
ps with the pins spread over the whole edge. After the tree (insertion 321 ps
at SS by the estimate, 11 levels) and repair, global route finished with no
overflow: 21 gcell edges exceed the adjusted capacity, all within their free
tracks. Detailed route took 96 s and left no violation. The ECO stage on the
extracted database resized 8 cells and routed 20 nets again in 6 s:

.. list-table:: Setup at SS, hold over SS and FF
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
     - Area (um2)
   * - placement
     - -39.9
     - -2,016.9
     - +24.9
     - not run
     - not run
     - 28,144
   * - clock tree
     - -75.5
     - -9,425.5
     - +0.9
     - not run
     - not run
     - 28,513
   * - global route
     - -71.2
     - -10,248.2
     - +1.8
     - 0
     - not run
     - 28,693
   * - routed, before the ECO
     - -81.6
     - -9,183.3
     - +1.6
     - 0
     - 0
     - 28,693
   * - after the ECO
     - -68.8
     - -9,028.7
     - +1.7
     - 0
     - 0
     - 28,693

Run 21: slew of the scan enable tree
------------------------------------

``signoff run signoff/ifr_dir.toml --only slack,electrical`` on run 18
failed electrical as well as slack::

    fail slew/func/SS: 60 pins over; worst load_slew15864/A 0.4125 ns (at most 0.32),
         u_half1.array_data[545]$_DFF_P_/SE 0.4091 ns (at most 0.32)
    fail slew/shift/SS: 60 pins over (the same pins)

These are the scan enable's buffer tree. Both modes hold ``scan_en`` by case
analysis, which hides that tree from the flow's repair and its limit reports
(the ECO's limit report was empty), while sign-off checks its slews. The ECO
stage now repairs slew and capacitance with the case analysis on ``scan_en``
lifted and writes a limit report in that state. On run 18's routed database
it found 5 drivers over, resized 5 cells, added 3 buffers and routed 33 nets
again with no router violation. The second check then passed electrical
(13 of 13 items) and gave:

.. list-table:: Sign-off's slack figures, ``--only slack,electrical``
   :header-rows: 1

   * - Check
     - Run 18
     - Run 21
   * - setup, func, SS
     - -67.2 ps, 254 ends
     - -67.7 ps, 255 ends
   * - output setup, func, SS
     - -16.9 ps (``scan_out[1]``)
     - -16.4 ps (``scan_out[1]``)
   * - hold, worst
     - +2.1 ps
     - +1.7 ps
   * - electrical
     - 60 slew pins over
     - pass

The flow's own figure after the ECO is -68.3 ps (TNS -8,924.4 ps, hold
+1.7 ps), within 1 ps of sign-off's.

``scan_out[1]`` misses its 400 ps functional output budget because its chain
ends at (108.1, 186.0) um and its pin stands at (101.2, 0) um on the south
edge: the serpentine that stitches the chains ends at the top rows. The
scan ports only shift in the scan mode, where they have 5 ns.

The routed insertion delay, which the abstract's views carry, is 292.4 ps at
SS, 222.8 ps at TT and 183.3 ps at FF (mean arrival at the registers, each
corner in its own session).

Worst paths
-----------

Every one of the ten worst ends starts at a core ready input::

    core_ready[1] (in), input external delay                 320.0
    input8041, four INVx8 repeaters to the half's logic       +99.5
    eight gates of the completion head's advance              +195.2
    u_half0.u_completion.head[3]$_SDFFE_PP0P_/D              995.9
    slack (VIOLATED)                                         -68.8

The port budget leaves 346 ps for a ready that fans out to a core queue's
48-bit data enables and to the completion heads of both halves, 180 um
apart. The tree adds to it: the input delay counts from the late arrival of
the reference register (332.4 ps) and the capture from the early one
(294.7 ps). Layout cannot close this. It needs the ready registered at the
directory's port in the directory RTL, or a looser budget on ``core_ready``
in the partition's constraints.

Detailed routing began at -71 ps, short of the rule that routing waits for
timing nearly met. It was run because the misses are these input paths,
which no layout step had moved since placement, and the routed database is
needed for the routed abstract that the top's clock tree reads.

After the last script changes (extraction handed to the timer by SPEF, the
skew bound moved into the layout tool's hook, the route and fill stages
stopping on a violation), ``make -j2 -k route VIEW_STAGE_ifr_bank=4_cts``
rebuilt the directory from its floorplan and gave every figure above again,
to the tenth of a ps.

The routed figures above are sign-off's own for slack and the electrical
limits only. Not run: the rest of the sign-off (its full run is the
integrator's), and flat timing, which needs every level routed. The stage
times at eight threads were about 35 s for placement, 30 s for the tree, 35
s for global route, 3 minutes for detailed route, 1.5 minutes for the ECO,
and 3 minutes for fill, views, GDS merge and picture, so about 10 minutes
from floorplan to GDS.

Runs 27 and 31: the reworked ready paths to GDS
-----------------------------------------------

The directory's RTL was reworked so that the core ready inputs reach only
the last gate in front of each register (``doc/microarchitecture.rst``), at
1% more cells (33,771). On the flow of the time, placement went from WNS
-71.6 ps and TNS -4,972.6 ps with the old RTL to +31.7 ps and 0 with the new
one; the worst placed ends are now an SRAM write and injection inputs, not
the ready paths. The south pins also keep off the span of the top's
keep-out.

Run 27 (``make final-ifr_dir``, eight threads) routed with no violation; the
ECO left WNS 0.0 ps and hold +6.1 ps on its own extraction. Sign-off's
slack check then read -0.2 ps on ``inj_bit1[0]`` into
``u_half0.write_flip[8]``. Run 31 kept 5 ps of setup margin in the ECO
(2 ps before); sign-off then read -0.2 ps on another input port path,
``h0_tag[30]`` into ``u_half0.input_flit[40]``, which the ECO's own
extraction puts at 0.0 ps or better. That miss stays open.

The first full sign-off run of the directory also failed drc on 340
M4.S.2 and 126 M4.W.5 markers at the SRAMs' pin edges. They came from the
GDS merge, which drew the SRAM abstracts' LEF geometry into the macro
cells: a supply rail ending 24 nm from a signal pin, and 24 nm pins. The
merge now leaves the SRAMs empty, as the platform's flow does; sign-off
then traces LVS to their LEF pins, and on the bank drc and lvs both passed.
