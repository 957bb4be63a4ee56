Port wires and the ECO's extraction, 2026-12-24
===============================================

Runs 92 to 100 of the run table mended the top's setup, hold and slew
misses at its ring and ack inputs that the 32-entry ack tracker's layout
(run 90) left. The RTL stays frozen at commit ed1688b. The partitions were
not laid out again: their stages ran again where a shared script changed
and gave files equal to run 90's, byte for byte. The top ran on eight
layout threads. Each figure belongs to its run and is the flow's own timing
after the ECO unless it names sign-off.

What run 90 showed
------------------

Run 90's sign-off read setup -30.3 ps at SS on 11 inputs and hold
-17.2 ps, with 53 first cells of input nets over the slew limit. Three
causes came out of its reports and extraction:

* The global router took the westbound port nets round in steps over the
  banks. Of the 640 westbound flit inputs, 440 read over 3 kohm in the
  extraction (up to 5.2 kohm and 65 fF, against 2.2 kohm and 35 fF for a
  straight wire of the 176 um from the pin to the first cell), and 202 of
  the westbound outputs likewise; the eastbound ones, in the south half of
  the pin span, ran straight. M6 over the banks carries nothing else: the
  guides at x = 500 um held at most 7 wires to a gcell row of 8.9 tracks.
  The 53 slews were the first cells of those long nets.
* The ECO read the layout tool's own extraction, which spreads a long wire
  over resistors of at most 50 ohm, where sign-off's timer reads OpenRCX,
  which keeps a straight wire whole with its load at its ends. Port and
  first buffer of ``ack_w_in_slot[37]`` took 133.4 ps on the first and
  162.6 ps on the second (timed on sign-off's file in the layout tool,
  which then gave sign-off's figure); the ECO timed those inputs 45 ps over
  budget to make up for it.
* The "72 ps before the reference register" of the pending row was mostly
  the 5% derates on about 600 ps of clock path on each side, with no common
  path credit between the reference register of an input delay and the
  capture register. In sign-off's own clock figures the ring and ack input
  registers lie within -13 to +22 ps of the mean at every corner.

Top runs
--------

===  ================================================================  =========  =========
Run  Change                                                            Setup      Hold
===  ================================================================  =========  =========
92   pins over the banks' whole height and the middle channel          GRT fails  n/a
93   pins off the M6 straps, M6 keeps nothing back over the banks      -21.4 ps   -0.5 ps
94   run 90's routes, ECO on OpenRCX's extraction, inputs 10 ps over   -23.6 ps   -11.3 ps
95   94 from global route with the port nets held within 200 um       -5.3 ps    -4.2 ps
96   95, ring and ack input registers SLVT ahead of the first round    -85.3 ps   -2.3 ps
97   95, input registers short of setup SLVT after the rounds          -3.4 ps    -4.2 ps
98   95, input paths short of setup SLVT after the rounds (no path     -5.3 ps    -4.2 ps
     found: the step read the path's pins in the wrong order)
99   98 mended, constraints read again on each extraction              -98.2 ps   -10.1 ps
100  98 mended (commit 5572067)                                        see below  see below
===  ================================================================  =========  =========

Run 92 spread the pins up to the middle channel, two M6 tracks a pin. Its
westbound wires above the keep-out's lower edge had to turn south between
the keep-out and bank 1, through the crossbar's east fence, and global
routing failed after repair (GRT-0232 at 389.9, 179.0 um).

Run 93 kept the pins below the keep-out, moved those under an M6 strap, and
let M6 keep no capacity back over the banks (0.15 between them). 495 of the
westbound flit inputs still read over 3 kohm.

Global route alone on run 90's tree stage: with the stock adjustments 639
of the 640 westbound flit inputs' guides stepped over more than 3 um of
height (median 323 um long); with M6 and M7 keeping nothing back, the same. Held within
200 um by the layout tool's net routing limit, the median fell to 176 um,
the whole top's guides from 2.37 to 2.18 mm, and the overflow after the
congestion passes from 32 to 13 tracks. Run 95's global route with the
limit read 2.15 mm (2.26 mm on run 90) and a TNS of -1,840 ps after
repair against -5,793 ps.

Run 94 ran the ECO on OpenRCX's extraction, from a DEF of each round's
routes with the platform's via resistances, on run 90's routes: the port
inputs whose nets took the long way stayed the worst ends (-23.6 ps on
``ring_w_in_flit[154]``). Run 95 added the limit from global route on.

Sign-off's slack and electrical checks on run 95 (``--only
slack,electrical``) read setup -4.8 ps at SS on 20 ends, all ring and ack
inputs and ``rst_n``; hold +1.7 ps at SS, -0.9 ps at TT and -3.2 ps at FF,
on ``ring_w_in_flit[389]`` alone; and two slews over the limit, against 53
on run 90. The flow's own final report read -5.3 and -4.2 ps. Inside its
rounds the ECO had read those inputs 15 ps or more better, since the
constraints, and with them the reference register of the port budgets,
were read before the first extraction.

Run 96 moved the ring and ack input registers to SLVT ahead of the first
round's repairs; the rounds' reroutes then left two crossbar paths at
-85 ps. Run 97 moved the input registers whose inputs kept less than 5 ps
at the end, with the constraints read afresh; rst_n's synchronizer and
``ring_w_in_flit[583]`` stayed 3.4 and 2.2 ps short behind RVT hold
buffers. The step of run 98 moves the other cells of the path as well, but
found no path: it took the first of a path's pins for its start, where the
list runs from the end back to the clock source. Run on run 95's ECO result
with that mended, it moved 98 cells and left the worst input at +2.6 ps,
with hold unchanged.

Run 99 read the constraints again on each extraction, so that the rounds
would time the ports against the reference register of the extracted
wires. Its rounds placed a slew buffer of the smallest size before 62 fF of
wire to the crossbar, which its later sizing did not mend (-98.2 ps), and
it was not kept.

Run 100
-------

Run 100 is a build of commit 5572067 by ``make route``, in a copy of run
90's folder. The partitions' global route and ECO stages ran again, since
their scripts changed, and gave files equal to run 90's; the top ran again
from its global route. Its ECO moved 98 cells of 100 input paths to SLVT in
its last step, and its own final report read setup 0.0 ps (no end short)
and hold -4.2 ps at FF.

Sign-off's whole run on run 100 (``runs/signoff/canterbury_ifr.txt``):

* setup met at every corner in both modes, +3.8 ps at SS
  (``u_order.east_issue_index[0]`` into the crossbar register of bank 3,
  and ``ack_w_in_slot[40]`` into its slot register at +3.8 ps);
* hold +2.2 ps at SS, -1.0 ps at TT and -3.9 ps at FF, on
  ``ring_w_in_flit[389]`` alone, whose only cell is a BUFx2 and whose
  register the ECO's hold repair did not pad;
* slew over the limit on 2 pins at SS, two slew buffers of the ECO on a
  scan path on either side of the keep-out, in the rows between its north
  edge and the directory (412.2 and 342.5 ps).

The whole run passed 28 checks, mutants (29 of 30), drc, lvs, ir, levels
and faults among them, and failed its record check alone: setup, hold,
wire length and timed ends had moved from run 90's recorded figures. A
follow-up run of size, placement, power, routing, slack and record with
``--record`` wrote run 100's figures to ``runs/signoff.csv``.

Own checks on run 100
---------------------

* ``make verify`` for the top: scan flush, four-state reset and the
  equivalence proof pass. The partitions' netlists equal run 90's, whose
  checks passed.
* SLVT share 7.6%, 13.5% and 14.6% (10.3% of 308,661 cells).
* Clock arrival at the top's port registers: 26 misses, up to +61.5 ps at
  SS (run 74: 23 misses up to +65.8 ps; run 90: 30 up to +69.8 ps).
* Drop split at the top: 5.96% on VSS and 5.62% on VDD over its own cells,
  3.03 to 4.29% at the partitions with their own drops.
* Flat timing (``make flat``): setup -12.3 ps at SS, on a crossbar path
  from ``u_order.west_issue_index[1]`` that the top's sign-off meets; hold
  -25.7 ps at SS and -26.7 ps at FF on ring inputs, whose registers the
  flat reference register, chosen among the partitions' registers too,
  precedes by 75.8 ps at FF (run 74: setup -20.7 ps, hold -11.4 ps at FF;
  run 90: -35.2 and -38.1 ps).

Not run
-------

No build of commit 5572067 from an empty folder was run in one go: run 100
started from a copy of run 90's folder, and the stamps of content skipped
the stages whose inputs had not changed. Local CI (``.ci/run``) was not run
on these commits.
