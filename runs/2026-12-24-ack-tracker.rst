Ack tracker of 32 entries and its layouts, 2026-12-24
=====================================================

Runs 78 to 91 of the run table laid out the RTL change of commit 75916e3
(each direction's ack tracker at 32 entries behind a 32-cycle launch gap,
a 6-bit tracker id into the partitions, bank tag injections beyond the word
flipping nothing) and mended what it moved. The partitions ran on four
layout threads and the top on eight, as the Makefile pins them. Each figure
belongs to its run and is the flow's own timing after the ECO unless it
names sign-off.

The reference
-------------

Run 78 is a clean build of commit 51a1cf3 with the RTL of run 74. It gave
run 74's figures: bank 0.0 ps setup and +8.1 ps hold, directory 0.0 and
+5.9, top -0.7 and -5.5 ps. A whole build took about 12 minutes here.

The first layout of the new RTL
-------------------------------

Run 79 took the bank to -14.7 ps and the top to -55.1 ps (TNS
-5,292 ps) with hold -13.4 ps. The directory met both (0.0 and +5.7 ps).

* The top's worst paths ran from the ack slot register into the merge
  register's clock gate: with 32 entries the slot compare, the order among
  the candidates and the enable took 486 ps of logic in 17 gates. At most
  one entry matches a valid slot, since a source does not reuse a ``txn``
  before every stop has acknowledged it, so the merge now orders only the
  candidates of an empty slot, from the tracker alone, and the enable no
  longer waits for the compare (run 81: no ack path among the worst).
* The trackers' order matrix and busy flags then took the worst paths from
  the partitions' completions: -38.5 ps into the matrix (run 81) and
  -48.9 ps into the busy flags (run 86). The completions now only set the
  flags, the matrix takes its update one edge later and the tracker applies
  it at its output, and a unicast frees its entry on edge 12 in place of
  edge 11 (commit ed1688b). Run 90 read -63.5 ps at global route after
  repair against -106.2 ps on run 86, with no tracker path among the worst.
* The bank's in_data[60] ended at -14.7 ps: its port buffer drove 21.6 fF
  of wire to a register placed 107 um from its pin, south of the data row,
  and the second ECO round's hold repair put a buffer on that wire with no
  setup step after it. In run 78 as in run 79 about 126 of the 622 input
  register bits stood south of the data row.

Top runs
--------

===  ==============================================================  =========  =========
Run  Change                                                          Setup      Hold
===  ==============================================================  =========  =========
79   new RTL, flow of run 74                                         -55.1 ps   -13.4 ps
80   79, rows above the keep-out cut, swap guard with scan free      -56.7 ps   -3.8 ps
81   80, ack merge without candidate order                           -39.9 ps   -13.5 ps
84   81, tracker join without the reservation, swap skips scan ends  -50.2 ps   +5.1 ps
85   84, ring input registers moved toward the mean at the tree      -86.3 ps   +6.6 ps
86   84, order matrix one edge late, swap gathers in func mode       -48.9 ps   +0.2 ps
90   86, unicast frees on edge 12, bank of run 89                    -11.4 ps   -15.0 ps
91   90, ack slot registers fenced by the edges                      -47.0 ps   -1.0 ps
===  ==============================================================  =========  =========

The swap to the fastest threshold now judges hold with the scan enable
free, because sign-off's shift mode read four scan inputs behind registers
that it had made SLVT 4.2 ps short (run 74). Gathering the failing paths
with the scan enable free filled the path list with scan enable ends: run
81 swapped 8,185 cells, most of them on the enable's tree, and runs 84 and
85, which skipped those ends, swapped none. From run 86 the paths are
gathered in the functional mode and only the hold guard reads the scan
enable free (1,611 cells swapped on run 90).

Run 85 moved the input and ack slot registers that the tree left more than
15 ps after the mean onto a buffer from an earlier level. At the tree stage
only 11 registers were that late, and the run read worse, so it was
dropped.

On run 90 the worst setup ends are ring inputs from the east edge
(ring_w_in_flit[154], -11.4 ps at SS: 213.6 ps in the first cell behind
65.7 fF of port wire across the bank, and the input register clocked
72 ps before the reference register that the budgets count from), ack
inputs (-8.5 ps), the crossbar (-6.4 ps), a tracker's done flag from
bank 3 (-5.9 ps) and ``core2_ready`` into the directory (-3.9 ps). The
worst hold end is ring_w_in_flit[618] at FF, -15.0 ps: the same input
registers are clocked 63 ps after the reference there. Their arrival
moves less between the corners than the reference register's (575.5
against 647.4 ps at SS, 425.9 against 363.1 ps at FF), so they lose setup
at SS and hold at FF. The cause in the tree was not traced, and this was
not mended.

Sign-off on run 90 read -30.3 ps at SS on ``ack_w_in_slot[37]``, whose
slot register stood beside the trackers behind two buffers of 68 and 61 ps.
Run 91 fenced the slot registers by the edges with the ring's input
registers. Its worst setup end moved to the register file's debug read
data from bank 2 (-47.0 ps), a path of about 500 ps of wire and buffers
across the die, and run 90 was kept.

Bank runs
---------

===  ==========================================================  =========  =========
Run  Change                                                      Setup      Hold
===  ==========================================================  =========  =========
79   new RTL                                                     -14.7 ps   +3.9 ps
82   input register fenced beside the request pins               no route   no route
83   third ECO round                                             -1.8 ps    +8.2 ps
87   83, ``inj_arm`` budgeted at 300 ps (resynthesized)          -13.9 ps   +6.4 ps
88   83, injection gate's registers aimed at the mean            -1.8 ps    +8.2 ps
89   83, swap to the fastest threshold                           -1.1 ps    +8.2 ps
===  ==========================================================  =========  =========

The fence of run 82 (8 um beside the pins) left 1,818 tracks of overflow,
on M3 and M5 between the last data macro and the east edge, where the
fenced bits' wires to the lanes run south. Sign-off's slack check read
-3.1 ps at SS on run 83, from ``inj_arm`` into the injection fields' clock
gate, an LVT gate with 83 ps of setup clocked 100 ps before the mean. Run
87 resynthesized for the new budget and moved the worst end to
``in_set[4]`` at -13.9 ps, so it was dropped. The tree of run 88 needed no
delay buffer, since the gate's registers already sat at the mean, and the
gate stayed early. Run 89 swapped the gate and three cells to SLVT, and
sign-off's slack and electrical checks passed on it: setup +0.6 ps and
hold +6.9 ps (``inj_bit0[2]`` into ``inject_tag_flip[0]`` and
``in_set[6]`` are the next ends).

Sign-off on run 90
------------------

====================  ============================  ===============================
Level                 Verdict                       Timing at SS and FF
====================  ============================  ===============================
``ifr_bank``          SIGNOFF PASS, 28 checks       setup +0.6 ps, hold +6.9 ps
``ifr_dir``           SIGNOFF PASS, 28 checks       setup +5.4 ps, hold +4.9 ps
``canterbury_ifr``    SIGNOFF FAIL, 25 checks pass  setup -30.3 ps, hold -17.2 ps
====================  ============================  ===============================

The bank's first whole run failed its record check alone: its cell area
read 7,429.1 against the 7,602.6 um2 of run 74, 2.3% off. The placement
check's figures were recorded again (``--only placement --record``) and
the second whole run passed.

The top's run started before the partitions' runs had ended, so its levels
check found no run of their own on their GDS. It was read against the
pending list of commit d4366d8: the setup misses had no row and failed, and
the static drop passed (VDD 1.62%, VSS 1.67%), so the ir check failed on
the stale VDD row, which is now removed. Its faults check could not plant
``ack_txn_only``, whose patch still named the candidate logic of the
16-entry merge; the patch is written anew, and with it the bench fails in
9 of its 11 runs. The record check failed on six figures that the change
moved (setup slack, cell area, synthesized cells, timed ends, wire length,
and power, which run 74's record gave as 626.8 mW against 90.3 mW now).
Electrical is open on 53 slews, all of them first cells of input nets
across the banks; the eight of run 74 in the rows above the keep-out are
gone with the rows.

The netlist checks (``make verify``) pass at every level on run 90. The
top's scan flush failed once, on a simulator build error in a precompiled
header of the directory's block under the parallel build, and passed when
run again alone. The own checks: SLVT share 7.6%, 13.5% and 15.8% (10.6%
for the whole block, 308,221 cells), latency 14 cycles, the directory's
clock arrival passes, the bank's misses on 6 registers by at most 0.1 ps
over 15 ps, the top's on 30; the drop split misses at every level
(``signoff/pending``).

Flat timing
-----------

``make flat`` on run 90: setup -35.2 ps and hold -44.2 ps at SS in the
functional mode, and hold -38.1 ps at FF (``runs/flat_timing.txt``).

Not run
-------

The builds of runs 80 to 91 started from copies of earlier runs' folders
where a level's inputs were unchanged, and the stamps of content then
skipped those stages; run 90's files equal commit 3b3708d in every folder
that the build reads. No build of that commit from an empty folder was run
in one go, and CI has not run on these commits.
