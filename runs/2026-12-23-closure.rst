Closure of the top's drop, drc and port timing, 2026-12-23
==========================================================

Runs 61 to 67 of the run table worked on the misses of the top's sign-off
on run 60: setup on the ring inputs, the banks' minimum period, the drop at
the partitions, the M4.S.2 markers and the slews. The top ran on eight
threads, or five to six beside sign-off runs; the partitions on four or
five. The top's results move by ten to twenty picoseconds between runs
with small changes, so each figure below belongs to its run. Run 66 is the
layout of record.

The partitions' supply pins and the top's drop
----------------------------------------------

Sign-off's grid analysis feeds a hardened block's current in at the middle
of each of its supply pin shapes. The partitions' M5 straps were pin shapes
the partition's full height, so a bank's 100 mW entered through the one row
of M5 to M6 vias across its middle: 76.2 mV at ``u_bank1`` on run 60. The
abstracts now cut each strap into pin shapes of about 10.8 um, the pitch of
the top's M6 straps (``flow/scripts/abstract.tcl``).

=====  ========  ========  ==================================================
Run    VDD       VSS       Worst node
=====  ========  ========  ==================================================
60     10.89%    11.05%    ``u_bank1`` and ``u_bank0``
62     2.12%     2.26%     top cells at the keep-out's south edge (349, 133)
64     1.96%     1.86%     top cells at the keep-out's west edge (328, 169)
65     2.05%     --        the same place
66     1.94%     1.82%     the same place, and its south edge
=====  ========  ========  ==================================================

From run 62 every partition node reads 0.15 mV or less. The worst cells sit
beside the keep-out, which no grid below M7 enters, so the last M5 strap
before it carries the rows up to its edge: 0.35 to 0.45 mA along some 5 um
of M5 on run 64. From run 64 the top's M5 straps are 0.216 um wide in place
of 0.12 um (``flow/canterbury_ifr/pdn.tcl``), which took the drop under 2%
with little to spare. Global-route overflow stayed at 5 to 17 tracks.

Run 67 held cell density to half in a 4 um band round the keep-out. Its
placement stopped on DPL-0033: the rows' fixed end caps and taps lay under
the partial blockage. It was not repeated.

SRAM supply vias and rule M4.S.2
--------------------------------

The 8 M4.S.2 markers of the top's drc check lay between a router wire on an
M4 signal pin of ``u_tag1.u_ram`` and the M4 enclosure of the bank grid's
via on that SRAM's supply stripe, 32 nm away. The SRAM's stripes begin
24 nm beside its signal pins, and one M5 strap crosses them at that end.
The bank's own drc check counts markers among an SRAM's pins as the
abstract's own, so only the top saw them. The final stage now removes every
supply via within 40 nm of an SRAM's signal pin (``flow/scripts/
macro_vias.tcl``): 17 in the bank, none in the directory, with both nets
still whole in ``check_power_grid``. Sign-off's drc check on run 64 passes
(3 of 3 items, 3,554 s), so the 'tool:' row is gone. The bank's sign-off on
the new layout reads SIGNOFF PASS (setup +2.3 ps, hold +4.5 ps).

Setup on the ports and at the partitions
----------------------------------------

On run 60 the ECO's own timer read ``ring_e_in_flit[250]`` at -10.6 ps and
sign-off at -38.9 ps, on extractions within 5% of each other (40.1 and
38.4 fF, 2.18 kohm). Sign-off gives the BUFx4 drive cell 92.9 to 103.2 ps
into those 40 to 46 fF of wire, where the flow's timer gives 38.4 to 42.3 ps
plus the wire. The ECO now times the ring, ack and strap inputs 45 ps over
their budget (30 ps on run 61), so that its hold buffer trim and its sizing
reach them; the final report reads the constraints as written.

The bank's routed timing ended at -0.1 ps in the flow, which its timing
view carried to the top as a minimum period of 666.1 ps. A level may now
ask for a second round of setup repair by sizing and threshold swaps after
the first reroute; the bank's view now gives 660.6 ps.

The directory's core ports run straight from the top's north pins to its
own, with no row for a buffer, so their setup and hold depend on where its
clock pin lands against the top's mean. The tree stage now aims the
partitions' pins early (the directory 13 ps, the banks 10 ps) and lets a
faster buffer take the last step, or none, whichever lands nearest.

Run 61 is the first with the input margin, run 62 adds the bank's second
setup round, run 63 the slew repair and the directory aimed 20 ps early,
run 64 the wider M5 straps and an ECO setup margin of 8 ps, run 65 the
closest-step rule with the directory 16 ps early, and run 66 the directory
13 ps early. Sign-off's slack and electrical checks alone, on each run:

=====  ====================================  ==========================  =============================
Run    Setup at SS                           Hold                        Slews over 320 ps at SS
=====  ====================================  ==========================  =============================
60     -38.9 ps, 134 ends (ring inputs)      +5.4 ps                     8
61     -11.9 ps, 7 ends (ring inputs)        -0.5 ps, ``core2_ready``    7
62     -9.9 ps, 100 ends (order to xbar)     -12.2 ps, ``core2_ready``   26
63     -9.4 ps, 41 ends (partition outputs)  met                         7
64     -14.6 ps, 58 ends (directory outputs) met                         8
65     -31.6 ps, 22 ends (``core3_ready``)   met                         3
66     -14.6 ps, 15 ends (``core3_ready``)   met (+7.8 ps at FF)         7
=====  ====================================  ==========================  =============================

On run 62 the directory's pin landed 11.4 ps late and ``core2_ready``
missed hold; on run 65 it landed 31 ps early and ``core3_ready`` missed
setup by 31.6 ps; on runs 63 and 66 it landed 12.7 and 14 ps early, and
hold met, but on run 66 ``core3_ready`` still missed setup by 14.6 ps. The
window that the directory's view leaves at those ports is narrower than the
top's run-to-run spread, and the fix lies in the directory, which would
have to keep more margin at its core inputs.

The ECO's slew repair works on the nets within 15% of the limit alone,
every other net held dont_touch (16 to 21 nets a run, with 22 buffers on
run 61's routed top in a scratch session). What stays over the limit are
the first cells of ring input nets from the east edge, whose wires detour
over the bank where some 1,400 ring wires drop to the region's edge (on
run 62 ``ring_w_in_flit[495]`` climbed from y = 119 to 163 um on M7 and came
back down on M5), and on run 66 one crossbar input (``remap27893/A2`` at
400.4 ps) that the repair did not reach.

Port buffers
------------

Sign-off counts 154 to 199 core ports without a buffer before the
directory's pins on runs 61 to 66 (168 on run 66). The directory stands on
the die's north edge, so no row lies between its pins and the top's. This
is unchanged from run 60 and stays on the pending list.

Run 66
------

Run 66 (commit e66a4ec) is the layout of record. Flat timing on it
(``make flat``) reads setup -20.7 ps at SS in ``func`` (a directory core
output) and hold -11.4 ps at FF and -16.2 ps at SS on ring and ack inputs,
whose hold buffers the ECO trimmed against the top's mean with the
partitions' views in place of their registers.

The top's whole sign-off run on run 66 (commit e66a4ec, eight jobs, with
``--record``) reads SIGNOFF OPEN with 28 checks passed: ir at 1.94% and
1.82%, drc (3 of 3 items) and routing among them, and hold +7.8 ps at FF.
Slack (setup -14.6 ps at SS on 15 ends, ``core3_ready`` the worst) and
electrical (7 slews over 320 ps at SS, 1 at TT, 168 core ports without a
buffer) are open on the pending list. A first attempt at this run stopped
in drc when the disk filled (old build folders were deleted and the run was
started again from scratch); the same disk fault ended the bank's
equivalence proof in ``make verify``, which passed when run again alone.
The own checks on run 66: SLVT share, the latency table, clock arrival at
the directory's port registers and ``make check-drc-pins`` pass; the
bank's and the top's clock checks and the drop split of every level miss
(``signoff/pending``).
