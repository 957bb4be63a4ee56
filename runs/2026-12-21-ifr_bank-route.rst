Bank clock tree and global route, 2026-12-21
============================================

Runs 14 to 17 of the run table built the bank's clock tree and routed it
globally at eight threads, runs 14 to 16 by ``make cts-ifr_bank`` and
``make grt-ifr_bank``, and runs 17 and 18 as trials in a scratch folder, from
the current bank netlist (11,071 flops). No run reached detailed routing:
global route overflowed in every floorplan that was tried, and the bank is
not routed.

Run 14: SRAMs on the register leaves
------------------------------------

The tree builder's macro tree was avoided as the closing notes advise. The
twelve SRAM clock pins were taken off ``clk`` before the tree, and each was
hung afterwards on the leaf net of the nearest register fed from ``clk``
through buffers alone. The tree came out at 331 to 345 ps with 13.6 ps of
skew, but three SRAMs landed on one leaf, 63, 52 and 30 um from its
register, and that leaf ran 80 ps late::

    stage9_op[1]$_DFF_P_/CLK          clock network delay   299.1
    stage9_valid$_SDFF_PP0_/CLK       clock network delay   423.9
    slack (VIOLATED)                                        -86.1   (hold, SS)
    u_data1.u_ram/clk  at FF          309.3, against 193.6 at its launching flop

Hold repair then inserted 8,232 buffers and still left -86.1 ps.

Run 15: a leaf buffer for each SRAM
-----------------------------------

Each SRAM now gets a copy of the nearest register leaf's buffer, driven from
that buffer's input net and placed beside the SRAM's clock pin, so the SRAM
sees the leaf's latency without loading it. Hold closed (+6.1 ps over both
corners) with 7,743 hold buffers, most of them on the scan paths between
neighbouring flops. Setup after repair was -50.5 ps, led by the error
injection inputs into ``inject_tag_flip``. Port paths lose about 50 ps to
the derates on the 330 to 360 ps tree, because the input delay counts from
the late reference pin and the capture from the early one.

Global route then failed with GRT-0116:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflow (gcell edges)
   * - M2
     - 53.6%
     - 40,927
   * - M3
     - 53.1%
     - 1,266
   * - M4
     - 63.2%
     - 39,702
   * - M5
     - 37.8%
     - 1,261

The congestion report, summed over 20 um squares, put the overflow in the
logic band and around the east column, and 2,186 gcells over the upper east
macros held wires at zero capacity. The macros obstruct M1 to M4, so the
20 um band between the macro rows is the only way across a data column on
M2 and M4. Counting the placed nets with pins on both sides of a line through
a column gives the demand on that band:

.. list-table::
   :header-rows: 1

   * - Line
     - Nets across, run 15
     - Nets across, run 16
   * - x = 40 um, west data column
     - 882
     - 613
   * - x = 125 um, east data column
     - 804
     - 413

The band holds 19.9 um x (27.8 + 20.8) = 967 horizontal tracks on M2 and
M4, and about 690 at the flow's first layer adjustments (0.35 and 0.2).

Run 16: band kept clear under the data columns
----------------------------------------------

Hard placement blockages now cover the band under the two data columns, with
their taps removed, so that the band there carries only the wires that cross
the column. The layer adjustments went down to 0.1 on M2 to M5. Placement
improved to -1.4 ps (TNS -2.3 ps) and the crossing counts fell (table
above), but global route still overflowed by 55,453 gcell edges (M2 26,702,
M4 26,574), with 38% of the die over the router's fill limit. The tightest
area was (118.6, 103.7) to (120.8, 106.0) um, at the band's upper edge
beside the east column, at 322% of what detailed routing can fill.

Run 17: a 41.5 um band, as a trial
----------------------------------

To size the band, the bank was placed and routed globally once more on a die
of the same area, 153.8 x 209.5 um, whose band is 41.5 um, by hand in a
scratch folder with the committed stage scripts and a die size file of its
own (the top's plan was left as it is). Placement met setup (WNS 0.0 ps,
hold +13.4 ps). Global route still failed, by 17,064 gcell edges: 10,065 of
them horizontal wires forced over macros where there is no track, and 6,788
vertical ones in the channels, which this die narrows to 8.9 to 17.8 um. The
tightest area, (39.9, 188.1) to (42.2, 190.4) um beside the west column's
upper macros, stood at 251%, and 25.5% of the die was over the fill limit.

Run 18: four lanes, as a trial
------------------------------

The statement of work accepts four to eight lanes. A scratch copy of the bank
RTL with ``LANES = 4`` synthesized to 21,187 cells (7,633 registers, against
30,955 cells at eight lanes). The plan, run on that netlist, shrank the bank
to 159.0 x 183.6 um with a 15.6 um band, and the committed stage scripts
placed it with setup met (WNS 0.0 ps). Global route failed by 30,767 gcell
edges at 33% overall use, 13,668 of them horizontal wires over macros and
the rest in the band and around the east column. Neither this trial nor run
17 was made by make, and neither is kept.

Diagnosis
---------

The bank's floorplan cannot route on M1 to M5 as the plan states it. With
eight 84 um data macros in back-to-back columns two macros high on a die
188 um tall, every column leaves one 20 um gap, and the input queue in the
east channel, the stage logic in the band and the SRAM interfaces in the
channels all talk through it. Placement-level blockages and lower layer
adjustments halved the crossings but left the band at two to three times
its capacity. Doubling the band (run 17) moved the
overflow into the narrowed channels and over the macros instead of clearing
it, and four lanes (run 18) halved the demand but not the overflow, because
the die and its band shrink with the cells. This is a fault of the plan, not
of a flow setting, and needs the design review: the arrangement of the twelve
SRAMs in two-high back-to-back columns leaves too little horizontal routing
on M2 to M5 at the 63% starting utilization, whatever the lane count. With the top's aspect ratio, the
directory's two-high columns and the 63% starting utilization, the present
plan leaves the bank no band wider than about 24 um.

Not done: detailed route, ECO, GDS and the routed abstract of the bank. The
top's clock tree reads the bank's views from run 16's clock tree stage
(``VIEW_STAGE_ifr_bank=4_cts``), on estimated wires.

.. list-table:: Figures at the slow corner, hold over SS and FF
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Insertion (ps)
   * - 14
     - cts
     - -67.9
     - -6,028.2
     - -86.1
     - not run
     - 328
   * - 15
     - grt
     - -50.5
     - -5,812.1
     - +6.1
     - 83,156
     - 328
   * - 16
     - grt
     - -44.1
     - -4,723.6
     - +1.3
     - 55,453
     - 363
   * - 17
     - grt
     - 0.0 (placement)
     - 0.0 (placement)
     - +13.4 (placement)
     - 17,064
     - not built
   * - 18
     - grt
     - 0.0 (placement)
     - 0.0 (placement)
     - +13.2 (placement)
     - 30,767
     - not built

Runs 24 to 26: the data row to GDS
----------------------------------

With the data macros in one row of slice pairs (bank floorplan trials, D8),
the bank went through the whole flow by ``make final-ifr_bank`` at eight
threads.

Run 24, with every request and response port at 400 ps outside the bank,
routed with no violation. Global route overflowed the adjusted capacity by
126 tracks on 123 gcell edges (all with free tracks), 274 after repair, the
tightest area at the north mouth of the slice 1 channel (63.8, 103.7 um).
The tree's insertion delay was 326.1 ps at SS. After the routed ECO, setup
was -19.4 ps (TNS -26.0 ps) and hold +1.7 ps, on two paths:

.. code-block:: text

   Startpoint: in_valid (input port clocked by clk)
   Endpoint: u_input_queue.u_input_gate.u_icg
                         350.3  350.3   clock network delay (propagated)
                         400.0  750.3 ^ input external delay
                         174.9  840.9   clock network delay (propagated)
                         -65.7  755.2   library setup time
                                -19.4   slack (VIOLATED)

   Startpoint: in_data[264] (input port clocked by clk)
   Endpoint: u_input_queue.input_flit[264]$_DFF_P_
        1   23.9  193.4  101.0  859.4 ^ rebuffer631/Y (BUFx2_ASAP7_75t_R)
                         298.2  964.2   clock network delay (propagated)
                         -67.3  876.9   library setup time
                                 -6.6   slack (VIOLATED)

The input register's clock gate takes ``in_valid`` as its enable and is
clocked 175 ps before the mean of the registers, which the port budget
counts from, so 400 ps outside leaves it no room at all. ``in_data[264]``
reaches a register clocked 52 ps early through 90 um of wire.

Run 25 gave the requests and responses 300 ps, which the new pin positions
allow at the top (``doc/constraints.rst``). The synthesis stamp includes the
SDC, so the netlist was synthesized again, and the placement differed.
Global route overflowed by 865 tracks, 1,338 after repair, and detailed
route stopped at 1,768 violations (DRT-9910) in both mouths of the slice 1
channel (1,175 of them at the south mouth). Five more trials of the stages
up to global route, in a scratch folder, gave after repair:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from run 25
     - Overflow (tracks)
   * - C1
     - ``in_valid`` alone at 300 ps; detailed route left 39 violations at
       (63.3, 24.1), the south mouth of the slice 1 channel
     - 680
   * - C2
     - C1, with the write queue's check bits and controls held under the
       check-bit macros during global placement
     - 3,747
   * - Q1
     - run 25, with the input queue held beside the ports
     - 43,654
   * - Q2
     - run 25, with routability-driven global placement
     - 868
   * - Q3
     - run 25, with each slice's read registers held in its channel
     - 16,133

A count of the nets that pass each channel's mouths in C1 gave 491, 1,001,
638 and 631 nets for slices 0 to 3: the slice 1 channel also held 147
registers of the write queue's check bits and controls, which serve every
macro. The channels carry two macros' pins each (about 400 nets once the
shared write data are counted once), against about 400 tracks at each mouth
on M3 and M5, so the bank routes only where global placement splits a
slice's wires evenly between the two mouths. Of about 9,200 hold buffers,
4,916 drive scan inputs, which the tree's skew between neighbouring chain
flops requires in shift mode.

Run 26 returned to 400 ps and reproduced run 24 exactly (same netlist and
placement, no violation). It is the bank of record; the two setup misses
above stay open in ``signoff/pending``. The routing margin at the channel
mouths is small: any change of the bank's netlist or constraints must be
judged by a detailed route.

Run 44: the input register loaded on every clock (trial, not kept)
------------------------------------------------------------------

In a scratch worktree and build folder at four threads, the bank's input
flit register was loaded on every clock instead of through a clock gate on
``in_valid`` (the queue reads the flit only with ``input_valid`` set), to
take ``in_valid`` off the gate's enable that the bank's setup miss ends on.
The bench passed its ten runs and sign-off's bench and coverage checks
passed, but its mutants check, which draws its mutants from the changed RTL,
caught 24 of 30 (80%, against a bar of 85%): the bank reaches the mutant
bar with little margin, and another draw can miss it. The bank routed with no router violation, and the ECO left setup at
-20.9 ps (TNS -117.5 ps) and hold +3.1 ps on its own extraction, against
-19.4 ps in run 26. Sign-off's slack check on it read -22.8 ps on 75 ends,
``in_mask[2]`` into ``u_input_queue.input_flit[514]`` through three hold
buffers and a ``BUFx2`` port buffer 90 um from its register, against
-16.4 ps on 3 ends with the gate. The change was not kept. Two ECO variants
that sized up port buffers on failing paths (before and after hold repair)
left -20.6 and -19.9 ps; they were not kept either.
