Closure of the partitions and the top's hold, slew and reset, 2026-12-22
=======================================================================

Runs 45 to 50 of the run table worked on the misses that the sign-off runs
of the partitions (commit fd40fec) and of the top (commit f421613, run 43)
had left. Every run used eight threads unless it says otherwise. Runs 46 to
49 were trials in scratch folders and were not kept. Run 50 is the layout
of record, built by ``make final-canterbury_ifr`` at commit 537e956.

Run 45: the top's reset pins, slew repair and port buffers
----------------------------------------------------------

Three misses of run 43 had a cause in the flow:

* ``rst_n`` missed hold by 50.3 ps in shift at SS. The functional SDC, the
  only one that the flow reads, cut hold from the reset pins, so hold repair
  never saw the path into the reset synchronizer. Both reset pins now take
  the budget of any other port against the clock of their synchronizer.
* 141 pins broke the 320 ps slew limit at SS. Most were the scan flops' SE
  pins (355 ps), whose enable tree the functional case analysis hides from
  repair, and the rest were long nets that met on the global-route estimate
  (up to 446 ps once routed). The global-route stage now repairs slew with
  the scan enable free and keeps 20% of each limit in hand.
* Setup repair had taken out the port buffers of ``apb_penable`` and
  ``ack_w_in_slot[5]``. The top now keeps its port buffers through repair.

With these (commit 9453d1c) the top placed, built its tree and routed
globally with 11 tracks of overflow and -36.1 ps after repair (run 43:
14 tracks, -72.4 ps). Detailed routing ended clean on its second run. The
ECO started from -63.5 ps and -9.6 ps of hold on extracted wires, but one
cut spacing fault on V6 at ``ack_e_in_slot[20]``'s pin on the west edge
stayed through its four runs of the router, and the flow stopped there.

In a scratch run of the ECO on run 45's route, the nets named in the
router's markers lose their wires from the third run on and are routed
afresh. That cleared the fault on the fourth run (commit 3b31cc8).

Runs 46 to 48: the bank's ``in_valid``
--------------------------------------

The bank missed setup by 16.4 ps on ``in_valid`` into the clock gate of its
input register, which the tree clocks some 160 ps ahead of the registers
that the 400 ps port budget counts from.

.. list-table:: Bank trials, routed and extracted, after the ECO
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
   * - 46
     - copies of the clock gates near their registers
     - -39.4
     - +6.2
   * - 47
     - ``in_valid`` budget 300 ps
     - -29.3
     - -2.5
   * - 48
     - 300 ps, hold buffers trimmed, second hold round
     - -0.1
     - +8.1

The gate copies stood even earlier in the tree (137 ps against the
registers' 334 ps), so run 46 made the miss worse. With 300 ps for
``in_valid`` the gate's path met, and the misses moved to request inputs
such as ``in_data[302]``, whose paths carried hold buffers that the routed
wires no longer needed. The ECO now removes each hold buffer on a path under
the setup margin whose output keeps the hold margin plus 6 ps without it
(commit cd23f42). In run 48 that took 18 buffers off, but the first round's
routes left ``in_data[171]`` at -1.4 ps of hold at FF, although its repair
had padded it to +7.9 ps on the estimate. A second round now mends the ends
that still miss hold, aiming at 1 ps. Aiming it at the 4 ps margin of the
first round took 1,515 buffers and setup to -16.1 ps. The budget is derived
in ``doc/constraints.rst``: the crossbar's valid register drives only that
pin and is placed beside it.

The same trim on the directory (scratch ECO on run 31's route) took 86 hold
buffers off, among them the three (98 ps at SS) on ``h0_tag[30]``, and the
ECO ended at +5.2 ps setup and +6.2 ps hold, against the 0.2 ps miss of
run 31.

Run 49: a shallower tree with skew on purpose
---------------------------------------------

The top's tree is about 590 ps deep, so 5% OCV costs its long paths some
30 ps where launch and capture part early. A trial tree with the skew bound
raised from 25 to 80 ps and 60 ps of skew allowed on purpose came out at
501 ps, with 0.0 ps after repair at the tree stage against -14.0 ps. The
tree builder found nothing to gain by skew on purpose, and global route then
read -49.3 ps with 17 tracks of overflow, against -36.1 ps and 11 tracks in
run 45, so the trial was not kept.

Run 50: every level again
-------------------------

.. list-table:: Run 50, the flow's own timing after the ECO on extracted wires
   :header-rows: 1

   * - Level
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
     - Global route overflow (tracks)
     - Router violations
   * - ``ifr_bank``
     - -0.1
     - -0.1
     - +8.1
     - 934
     - 0
   * - ``ifr_dir``
     - +5.2
     - 0.0
     - +6.2
     - 2
     - 0
   * - ``canterbury_ifr``
     - -67.9
     - -4,388.4
     - +4.6
     - 9
     - 0

The bank's global route reported 934 tracks over its adjusted capacity, and
detailed routing still ended with no violation on its first run. The top's
detailed route needed a second run for one fault, and its ECO a second run
for two. The top's worst path is still the order unit's issue index into the
crossbar registers (``u_order.east_issue_index[0]`` to
``u_xbar.g_bank[3].u_bank_register.q[581]``). In flat timing its data path
takes 614 ps from the launching clock pin to the capturing D pin, most of
it on the wires from the order unit to the east crossbar registers and the
buffers on them, and the capturing clock stands 26 ps ahead of the
launching one after the reconvergence credit::

    u_order.east_issue_index[0]$_DFF_P_/CLK     clock network delay    635.2
    u_xbar.g_bank[3].u_bank_register.q[581]/D   data arrival          1298.0
    capture clock network delay 563.0, reconvergence pessimism 46.3
    slack (VIOLATED)                                                    -67.9

Flat timing (``make flat``, ``runs/flat_timing.txt``) on run 50's layouts:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ps)
     - Worst hold (ps)
   * - ``func``, SS
     - -67.9 (TNS -5,068.2)
     - +20.0
   * - ``func``, FF
     - +85.3
     - +6.2
   * - ``shift``, SS
     - +379.0
     - +20.0
   * - ``shift``, FF
     - +533.9
     - +6.2

Hold now meets in both modes at both corners, where run 43 read -15.2 ps on
the ring inputs in ``func`` and -58.0 ps on ``rst_n`` in ``shift``.

Run 51: the ECO's setup repair on the top
-----------------------------------------

The top's ECO leaves setup alone, because its setup repair had left 200
router violations on run 38. With the ECO now routing the nets of stubborn
markers afresh, a scratch ECO with setup repair on run 50's route (four
threads) ended with no router violation after three runs of the router,
at -38.7 ps (TNS -282.2 ps) and +4.6 ps of hold by the flow's own timing,
against -67.9 ps (TNS -4,388.4 ps) without it. Sign-off's slack check on
that layout (``--only slack,electrical``) read -68.7 ps at SS on 199 ends,
led by ``ring_e_in_flit[425]`` into the ring input register, against
-56.5 ps on 365 ends for run 50, and the same 195 ports and 11 slew
misses at SS. The worse worst path kept run 50 as the layout of record,
and the setting was not committed.

Sign-off of run 50
------------------

The bank and the directory read SIGNOFF PASS in whole runs at commit
7cd4b9e (``runs/signoff/``): setup +0.5 ps and +2.4 ps, hold +4.4 ps and
+6.4 ps. In the bank's first run the sdc check held ``in_valid`` to the
400 ps of the other inputs, and its sign-off configuration now states the
300 ps budget.

The top's whole run at commit 5bcfeb5 took about two hours at eight jobs
and read SIGNOFF FAIL (``runs/signoff/canterbury_ifr.txt``). Hold now meets
in both modes (+3.8 ps), and so do the clocks, sdc, constrained, exceptions,
routing, power (626.3 mW with each partition at its own run's power) and
levels checks, which had never reported on the top. What fails:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 43
     - Run 50
   * - setup at SS, ``func``
     - -76.1 ps, 410 ends
     - -56.5 ps, 365 ends, and -0.1 ps of minimum period on the banks'
       clock pins
   * - hold in ``shift``
     - -50.3 ps on ``rst_n``
     - +3.8 ps
   * - slew over 320 ps at SS
     - 141 pins
     - 14 pins
   * - ports without a buffer
     - 202
     - 195, the directory's core ports
   * - drc
     - not finished
     - M4.S.2, 8 markers
   * - ir
     - 1.89%, partitions drawing nothing
     - 10.89% on VDD, 11.05% on VSS

Every M4.S.2 marker lies between a signal wire at an M4 pin of
``u_tag1.u_ram`` in bank 0 or bank 1 and the M4 pad of the via that the
bank's grid puts on that SRAM's supply pin, 32 nm further into the macro.
The bank's own drc check takes every marker in the box of an SRAM's pins on
the marker's layer as the abstract's own, while the top's check excuses only
the pins of its own black boxes, so the same markers pass at the bank and
fail at the top. A probe of the earlier run's markers in other rules found
each of them on the cut line of a window's margin, where sign-off counts no
marker.

The faults check could not apply the patch of ``ack_before_accept``, which
still had the directory completion queue's form from before the freeze. The
patch was brought to the frozen RTL (commit 0cf7a78), the bench fails three
runs on it, and the faults check then passed in a run of its own.

A clean build
-------------

A CI build of commit 1d07287 in a fresh clone placed the top differently
from run 50 (69,044 against 69,209 components after placement), although
the placement's inputs had the same content, and its detailed route kept
three cut spacing faults on V6 at the west edge's ring pins
(``ring_w_out_flit[68]``, ``[582]`` and ``[584]``) after its second run, so
CI stopped. On that build's global route, routing the nets of the markers
afresh left one fault after a third run, and taking also the nets of the
ports within 1 um of it cleared it in a fourth (22 nets, commit 7cd5871).
The cause of the different placement was not found.

Run 52: a clean rebuild of commit 46d0575
-----------------------------------------

Every level was built again from the committed files into an empty build
folder (``make final-ifr_bank final-ifr_dir`` and then
``make final-canterbury_ifr``, eight threads each). The bank and the
directory came out as in run 50 (bank -0.1 ps setup and +8.1 ps hold in the
flow, directory 0.0 and +6.2 ps), and their whole sign-off runs at commit
46d0575 again read SIGNOFF PASS (bank setup +0.5 ps, hold +4.4 ps;
directory +2.4 and +6.4 ps).

The top did not come out as in run 50. It placed 69,044 components, as the
CI build of commit 1d07287 did, against run 50's 69,209, so run 50's top
cannot be rebuilt from the committed files, and run 52 replaces it as the
top's layout of record. Its detailed route needed the marker-net rip-up of
commit 7cd5871 (one fault after the second run, none after the fourth) and
its ECO three router runs; it ends with no router fault. Its timing in the
flow's own report after the ECO is worse than run 50's:

* setup -123.8 ps at SS (tns -8,779.7 ps), from
  ``u_order.east_issue_index[1]`` to
  ``u_xbar.g_bank[1].u_bank_register.q[520]``: 681 ps of data path, and the
  capture clock 66.8 ps earlier than the launch clock (593.5 against
  526.7 ps of insertion); the same order-to-crossbar paths as in run 50.
  Global route had read -50.4 ps after its repair, so detailed routing cost
  about 73 ps on these paths.
* hold -8.1 ps at FF from the input ``core2_ready`` into the directory,
  one of the directory's core ports that reach the top's north pins with
  no row between them for a hold buffer (-12.5 ps before the ECO).

The top's whole sign-off run on run 52 was started at commit 46d0575; its
excerpt is in ``runs/signoff/canterbury_ifr.txt`` only if it finished
before this record was last committed (see the README).

The top's whole sign-off run on run 52 (commit 46d0575, eight jobs, about
70 minutes) read SIGNOFF FAIL (``runs/signoff/canterbury_ifr.txt``): 26
checks pass, faults among them; slack (setup -107.0 ps at SS on 387 ends,
-6.20 ns in all; hold -8.3 ps at FF and -4.6 ps at TT on ``core2_ready``;
-0.1 ps of minimum period on the banks' clock pins), electrical (199 ports
without a buffer, slews over 320 ps), drc (M4.S.2, the same 8 markers) and
ir (10.89% and 11.05%, the same figures as on run 50) are open on the
pending list; record fails because ``runs/signoff.csv`` holds run 50's
setup figure and this run was made without ``--record``. The ir figures and
their places (the x centres of banks 1 and 0) did not move with the top's
different placement.

Run 53: the clean rebuild again
-------------------------------

The cache was empty again, so every level was rebuilt from commit 56a2be0
(eight threads). All three levels came out identical to run 52 (the
partitions' DEF, netlist and GDS, and the top's flow reports), and the bank
and directory whole sign-off runs on it read SIGNOFF PASS again.

Run 54: skew on purpose at the order-to-crossbar paths
------------------------------------------------------

Run 52's worst paths launched from ``u_order.east_issue_index`` and
``west_issue_index`` 49 ps after the top's mean clock arrival and were
captured by the crossbar's bank registers 17 ps before it. Timing the
routed top showed 189 ps of setup slack into the index registers and
48.7 ps out of the bank registers into the banks. The tree stage now moves
the six index registers onto a clock buffer of their own, driven from the
tree level that brings them 50 ps ahead of the mean (473 and 449 ps against
558 and 561 ps before), and brings each bank register's clock gate to at
least the mean with delay buffers (none were needed). The same placement
then read -11.0 ps after global route and -44.3 ps after the ECO, against
-50.4 and -123.8 ps (run 52); hold stayed at -8.7 ps on ``core2_ready``.

Run 55: a row strip for the core ports (not kept)
-------------------------------------------------

The directory's core ports reach the top's north pins with no row between
them, so they have no port buffer (electrical) and no room for a hold
buffer on ``core2_ready``. A trial grew the die to 586.44 x 390.96 um, kept
the channels between the partitions at their size, and moved the directory
2.16 um below the north edge, which left four rows for the port buffers.
The partitions and the keep-out's place against the directory were
unchanged. Its first detailed route failed on 11 shorts between core pins
and an M6 VSS strap that now lay under them at the north edge; with the
straps counted from the partitions' corner it routed clean. Hold then met
(+0.5 and +4.8 ps), but setup read -131.3 and -158.1 ps, with over 170 slew
misses on the ring inputs at global route, against 11 in run 54, so the
trial was dropped.

Runs 56 to 59: the partitions' supply pins, and sizing in the ECO
-----------------------------------------------------------------

The top's drop of 10.9% at the banks was traced in the layout tool's own
grid analysis of run 52 with only bank 0 drawing 100 mW: 62.5 mV at the
bank, almost unchanged with the resistance of M5 to M9 or of every via cut
to a tenth, and 6.2 mV with every layer at a tenth. The partitions'
abstracts carried their M1 and M2 rails as supply pin shapes, which no top
wire or via joins, so the analysis drew each partition's current through
those rails. With the supply pins on M5 alone the same case read 8.9 mV.
The abstracts now keep the supply pins on M5 and make the rails
obstructions.

With that change the top's placement moved, and setup after the ECO read
-84.5 ps (index registers 80 ps early and bank registers 20 ps late, run
58) and -92.9 ps (50 ps and the mean, run 59), with the crossbar's long
wires driven by the smallest buffers at 28 to 42 fF. A setup margin of
25 ps at global route (runs 56 and 57) made it worse (-116.0 and -92.8 ps)
and was not kept. The ECO now also repairs setup, by sizing and threshold
swaps alone: run 58 went to -62.8 ps (TNS -1,576 ps, hold +1.0 ps) and run
59 to -23.9 ps (TNS -234.9 ps, hold -2.8 ps on ``core2_ready``), with no
router fault after it. Run 59 (commit 5fedbd5 and its settings of 50 ps and
the mean) is the top's layout of record. Its worst paths are now ring inputs
on the east edge (``ring_e_in_flit[612]`` into
``u_ring_east.u_input_register``) whose wires cross a bank on M6, and no
longer the crossbar.

.. list-table:: The top after the ECO, the flow's own timing on extracted wires
   :header-rows: 1

   * - Run
     - Setup (ps)
     - TNS (ps)
     - Hold (ps)
   * - 52
     - -123.8
     - -8,779.7
     - -8.1
   * - 54
     - -44.3
     - -3,596.1
     - -8.7
   * - 58
     - -62.8
     - -1,576.1
     - +1.0
   * - 59
     - -23.9
     - -234.9
     - -2.8

The top's whole sign-off run on run 59 (commit 5fedbd5, eight jobs, with
``--record``) read SIGNOFF OPEN (``runs/signoff/canterbury_ifr.txt``): 26
checks pass; slack (setup -42.1 ps at SS on 131 ring input ends, -1.46 ns
in all; -0.1 ps of minimum period on the banks' clock pins), electrical (8
slews over 320 ps at SS, 198 directory core ports without a buffer), ir
(10.89% and 11.05%, the same figures as before the abstracts' change, now
at the banks' centres) and drc (M4.S.2, the same 8 markers) are open on the
pending list. Hold meets in both modes (+5.4 ps). Flat timing on run 59
reads setup -33.2 ps at SS in ``func`` on the same ring inputs, and hold
+3.6 ps at FF.

Run 60: hold buffers trimmed after the ECO's first reroute
----------------------------------------------------------

Run 59's worst paths in sign-off were ring inputs that missed only once the
ECO's first round had rerouted 11,459 nets; its trim of hold buffers had
found none on failing paths before that. The ECO's second round now trims
them again where the level asks for it and setup still misses: it took 15
of 19 hold buffers off ring input paths, and the flow's setup after the ECO
went from -23.9 to -14.6 ps (TNS -234.9 to -120.5 ps), with hold at -2.8 ps
on ``core2_ready`` through the directory's view as before. The partitions'
ECO, which does not ask for the second trim, came out unchanged. Run 60
(commit ea322ad) is the top's layout of record.

The top's whole sign-off run on run 60 (commit ea322ad, eight jobs, with
``--record``) read SIGNOFF OPEN (``runs/signoff/canterbury_ifr.txt``), with
the same open checks as on run 59: setup -38.9 ps at SS on 134 ring input
ends (-1.28 ns in all), -0.1 ps of minimum period on the banks' clock pins,
8 slews over 320 ps and 198 directory core ports without a buffer, ir
10.89% and 11.05%, and the 8 M4.S.2 markers. Hold meets (+5.4 ps). Flat
timing on run 60 reads setup -23.7 ps at SS in ``func`` and hold +3.9 ps at
FF, ``make verify`` passes its 9 checks, and the own checks read as on run
59.
