Partition clocks and port hold, 2026-12-24
==========================================

Runs 101 to 107 of the run table brought the top's flat timing and its
clock arrival at the registers that face the partitions back within the
figures of the layout before the 32-entry ack tracker (run 74), and kept
sign-off's setup met. The RTL stays frozen at commit ed1688b. The
partitions were not laid out anew: their stages ran again where a shared
script or comment changed and gave the same files each time, on which
their whole sign-off runs of this session passed.
The top ran on eight layout threads. Each figure belongs to its run and is
the flow's own timing after the ECO unless it names sign-off or another
check.

Where the flat misses came from
-------------------------------

Run 101 is ``make route`` of commit 827ae7e into an empty folder on this
machine: its figures equal run 100's (flow's own setup 0.0 ps,
hold -4.2 ps; sign-off's slack check read hold -3.9 ps at FF on
``ring_w_in_flit[389]`` alone, as on run 100). On its layout:

* Mean clock arrival at SS in the flat netlist of both levels, on each
  level's own extraction: the top's 19,955 registers 603.7 ps, the banks'
  569.1 to 572.4 ps, the directory's 584.8 ps, and the flat mean, over all
  70,554 registers and 64 SRAMs, 581.3 ps; at FF 384.0, 352.0 to 363.4, 363.3
  and 365.5 ps. The flat budgets count from a register near that mean, some
  20 ps before the top's own, which costs every input of the top that much
  hold and every output that much setup.
* Timed on OpenRCX's extraction of all three levels (the extraction that
  sign-off makes), the flat timing read hold -22.6 ps at SS and -25.3 ps at
  FF, and setup -25.3 ps at SS on the output ``ring_w_in_credit``, so the
  flat misses do not come from the layout tool's extraction.
* The partitions' outputs into the top keep little setup at SS: in the
  layout tool's timing of the routed top with the partitions' views, bank
  3's ``dbg_data[28]`` into the CSR read data -4.5 ps, bank 1's into the
  same 6.0 ps, the directory's ``h1_credit`` into a tracker 4.0 ps. Inputs
  into the partitions keep 9 ps and more.
* In sign-off's timing the ring and ack inputs that keep least hold at FF
  keep 57 to 88 ps of setup at SS, so padding their hold is affordable;
  the inputs tight on setup have hold to spare.

Top runs
--------

===  ================================================================  =========  =========
Run  Change                                                            Setup      Hold
===  ================================================================  =========  =========
101  commit 827ae7e into an empty folder, equal to run 100             0.0 ps     -4.2 ps
102  partitions' clock pins aimed 18 ps (banks) and 24 ps (directory)  -2.6 ps    -11.5 ps
     after the tree stage's mean, where they aimed -15 and +5 ps
103  101, ring and ack inputs timed 25 ps over their hold budget in    -91.0 ps   -31.8 ps
     the whole ECO (stopped in its second round)
104  102, input paths padded to 20 ps of hold after the threshold     -56.9 ps   -3.0 ps
     swaps, on the constraints read afresh
105  102, input paths padded to 25 ps of hold before the swaps         -1.6 ps    -3.0 ps
106  102, inputs balanced twice: hold buffers off paths short of       -0.9 ps    -3.0 ps
     setup, pads on paths short of hold, each time routed
107  commit fc1ea60 by ``make route``, equal to run 106 byte for byte  -0.9 ps    -3.0 ps
===  ================================================================  =========  =========

Run 102 moved the partitions' registers later. Routed, the banks'
registers stood 11 to 24 ps and the directory's 21 ps before the mean of
the top's registers at SS (run 101: 36 to 39 and 23 ps); the ECO's
threshold swap had moved the delay buffers before the partitions' clock
pins to SLVT, on the partitions' output paths short of setup. The own clock
check fell from 26 misses to 15, up to +42.7 ps; flat hold read -22.3 ps
at FF and -26.4 ps at SS (the ring input registers had come out later),
flat setup -12.7 ps. Sign-off's slack check read setup -2.4 ps at SS on
``core2_ready`` into the directory and hold -11.2 ps at SS on
``ring_w_in_flit[140]``.

Run 103 timed the ring and ack inputs 25 ps over their hold budget from
the ECO's start. Within its rounds the budgets count from a reference
register chosen before extraction, so its view of those inputs was far
from sign-off's; its first round put in 5,057 hold buffers and setup fell
to -251 ps before the swaps. It was stopped.

Timed on the constraints read afresh after extraction, the ECO's database
matched sign-off's slack on every ring and ack input within 1.6 ps at SS
and 0.4 ps at FF (run 101). A buffer put before a capture register added
hold slack at FF and cost setup slack at SS (one buffer on each of four
ring inputs of run 101): an SLVT BUFx2 9.5 ps for 16.2 ps, an LVT one 9.9
for 20.6, an RVT one 12.4 for 28.7, HB1xp67 13.7 for 34.9.

Run 104 padded 100 input paths to 20 ps of hold after the ECO's threshold
swaps. The router, routing the new buffers' nets, also moved 46 ring port
wires nearby, up to 1.87 times their capacitance; with no step after it,
setup fell to -56.9 ps on ``ring_w_in_flit[390]``. Flat hold read -8.8 ps
at FF and -13.3 ps at SS: the flat timing reads these inputs' hold 20 to
35 ps below the ECO's view, since the flat reference is the mean over both
levels and the flat report reads the layout tool's extraction.

Run 105 padded 272 paths to 25 ps before the threshold swaps, which then
mended the setup that the moved wires cost. Sign-off read setup -1.5 ps on
``ring_w_in_flit[341]``, whose port wire had been rerouted to 43.5 fF with
its four pads in place (97.7 ps of hold at SS), hold -2.6 ps at SS on
``ring_w_in_flit[391]``, which had not been padded, and
-3.0 ps at FF on a scan path; flat hold -7.1 ps at FF and -9.0 ps at SS.

Run 106 balances the inputs twice, each time taking hold buffers off the
input paths short of setup where 25 ps of hold stays, padding those under
25 ps, and routing and extracting again: 118 buffers off and 274 on, then
15 off and 12 on. Its files equal run 107's.

Run 107
-------

Run 107 is a build of commit fc1ea60 by ``make route`` into run 101's
folder. The partitions' stages ran again, since comments in their scripts
changed, and gave the same files as in run 101; the top ran again from
synthesis and gave files equal to run 106's. Its own final report read
setup -0.9 ps (TNS -1.2 ps), bank 3's ``in_credit`` into a tracker
register, and hold -3.0 ps at FF.

Sign-off on run 107 (whole run: ``runs/signoff/canterbury_ifr.txt``):

* setup met at every corner in both modes, +0.2 ps at SS (bank 3's
  ``in_credit`` into ``u_tracker_west.entry_txn[35]``);
* hold met on every ring and ack input at every corner, and missed by
  3.0 ps at FF in both modes on the scan input of
  ``u_tracker_west.entry_source[131]``, which the QN of
  ``u_ack_west.u_merge_register.q[36]`` drives from 2.7 um away, and by
  0.6 ps on a second scan input; both registers are SLVT, moved there by
  the ECO's threshold swap on setup paths, a step that checks the hold of a
  swapped cell's outputs and not of a register's own scan input;
* slew over the limit on 1 pin at SS (331.0 ps), an ECO slew buffer on a
  crossbar data path at the keep-out's north-east corner.

The whole run passed 27 checks, mutants (29 of 30, 17 of 20 in control
logic), drc, lvs, ir and clocks among them. Its levels check failed: the
partitions' GDS had been written again by run 107's build, after their
sign-off runs, and differs from the judged files in 1,368 and 1,428 bytes, the time
stamps of its header and structures, while their DEF and netlists are
equal. Its record check failed on power (89.3 mW, the top alone while
levels fails, against 629.9 mW recorded) and timed ends (89,080 against
84,068). The partitions' sign-off runs were repeated on the GDS as it
stands and passed (``runs/signoff/ifr_bank.txt``, ``ifr_dir.txt``). A
follow-up run of the top's levels, size, placement, power, routing, slack
and record checks with ``--record`` passed levels, size, placement, power
and routing, read slack as the whole run did, and wrote run 107's figures
to ``runs/signoff.csv`` (power 628.94 mW with the partitions).

Own checks on run 107
---------------------

* ``make verify``: scan flush, four-state reset and the equivalence proof
  pass at every level (9 checks).
* SLVT share 7.6%, 13.5% and 16.4% (10.8% of 307,490 cells).
* Latency table: 14 cycles for every bank, opcode and direction.
* Clock arrival at the top's port registers: 16 misses, up to +35.7 ps at
  SS (``u_reset.bank_reset_second[1]`` against bank 1), all but one late
  (run 74: 23 misses up to +65.8 ps; run 100: 26 up to +61.5 ps). The
  partitions' registers stand 2 to 17 ps before the mean of the top's
  registers at every corner; the registers that face a partition spread
  over some 35 ps. The bank's own check misses as on run 90 (6 port
  registers beyond 15 ps at SS, by at most 15.1 ps); the directory's
  passes.
* Drop split at the top: 5.93% on VSS and 5.71% on VDD over its own cells,
  3.03 to 4.29% at the partitions with their own drops; the partitions'
  own splits as on run 90.
* Flat timing (``make flat``, ``runs/flat_timing.txt``): setup -12.7 ps at
  SS, from bank 1's ``done_valid`` register into a tracker register, and
  -12.6 ps on a crossbar path, both met in the top's sign-off; hold
  -2.7 ps at FF on the top's own scan-path miss and -0.4 ps on
  ``ring_w_in_flit[588]``, met at SS (run 74: setup -20.7 ps, hold
  -11.4 ps at FF; run 100: -12.3 and -26.7 ps).

CI
--

``.ci/run`` in a new checkout of commit fc1ea60 with this landing's pending
list, an empty build folder and an empty HOME passed in 2,988 s. Its flow
built every level from empty and gave run 107's files byte for byte
(the top's DEF and both partitions' netlists compared), and its routed
slack gate passed with the top's setup listed as
``eco_setup_canterbury_ifr`` and its hold under
``canterbury_ifr:slack:hold/*``.
