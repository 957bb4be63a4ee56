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
registers are clocked 63 ps after the reference there. The reference
register's clock scales with the corner more than the long clock wires to
the east edge do, so these registers lose setup at SS and hold at FF. This
was not mended.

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
82   input register fenced beside the request pins               global route failed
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

Flat timing
-----------

``make flat`` on run 90: setup -35.2 ps and hold -44.2 ps at SS in the
functional mode, and hold -38.1 ps at FF (``runs/flat_timing.txt``).

Not run
-------

The whole builds of runs 80 to 90 started from copies of earlier runs'
partition folders where the partitions' inputs were unchanged; run 90's
files equal commit 3b3708d in every folder that the build reads.
