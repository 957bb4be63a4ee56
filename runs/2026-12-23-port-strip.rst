Core port buffers, the directory's ready inputs and threshold swaps, 2026-12-23
==============================================================================

Runs 68 to 77 of the run table took on the misses that the top's sign-off
left on run 66: 168 core ports without a buffer, setup on ``core3_ready``
into the directory, and the last 10 to 20 ps of setup on the crossbar, the
trackers and the register file's read data. The top ran on seven or eight
threads, the directory on three or four. Each figure belongs to its run.

Rows for the core ports' buffers
--------------------------------

The directory stood on the die's north edge, so its core ports ran from the
top's pins straight to its own, and sign-off's port_buffers item counted
168 ports with no buffer. The directory now stands 2.16 um (eight rows)
short of the north edge, with the same height, and 4.32 um above the
keep-out in place of 6.78 um (``flow/plan.py``). The plan lets the
directory fill up to 65% of its die before the banks grow, since a
resynthesized directory 0.4% larger would otherwise have moved every die.
No strap of the top's 10.8 um M6 pitch crosses the new rows, so one M6 pair
runs along them (``flow/canterbury_ifr/pdn.tcl``). The placement stage no
longer takes the buffers off ports wired to a partition's pin.

On run 68, with the directory of run 66, every core port had its buffer in
the new rows, global route left 13 tracks of overflow and detailed routing
ended clean. The buffer cost the ready inputs about 24 ps: ``core3_ready``
read -38.6 ps at SS in the flow's timing, with the directory's registers
47 ps ahead of the top's mean.

The directory's ready inputs
----------------------------

The ready inputs reach queue registers through about 255 ps of logic in
the directory, 83 ps of it hold buffers, and run 66 read -14.6 ps at the
top with 58.9 ps of hold to spare. The directory now budgets them at 360 ps
with 15 ps of hold, which the top's port buffer provides.

=============================================  ==========  ==========  =========================
Directory variant                              Overflow    Own ir      Worst ready setup arc
=============================================  ==========  ==========  =========================
run 66 (320 ps, hold 0)                        2           0.999%      286.5 ps
360 ps, hold 15 ps                             1,572       not routed  --
345 ps, hold 15 ps                             failed      not routed  --
360 ps, lighter global-route adjustments       22          1.022% VSS  224.4 ps
the same, M5 straps 0.216 um wide              failed      not routed  --
the same, M5 straps every 100 tracks           30          0.789%      245.1 ps
320 ps with 15 ps of hold alone                4           not run     282.9 ps
=============================================  ==========  ==========  =========================

The arc is the setup constraint at the ready pin plus the directory's mean
insertion, at SS, the smaller the better. A 0.144 um strap is not a legal
M5 width. The last variant synthesized to the same netlist as run 66 and
gained 3.6 ps, and was dropped. The directory with straps every 100 tracks
passed its own sign-off: SIGNOFF PASS, 27 checks, setup +4.9 ps, hold
+5.2 ps, drop 0.79% and 0.72%.

Clock aims
----------

From the tree stage to the routed, extracted layout the top's mean grew by
34 to 41 ps on runs 66 and 68, and the partitions' pins by 0 to 10 ps, so a
partition aimed 13 ps early landed 45 to 47 ps early. The directory now
aims 5 ps late and the banks 15 ps early. On run 69 sign-off read 29.2 ps
of setup on the ready inputs and 41.7 ps of hold at SS, 3.5 ps from the
directory's outputs into the trackers, and 44.8 ps or more into the banks.

Run 70 clocked the crossbar's bank registers and the trackers' precedence
registers late, with one delay buffer ahead of each clock gate (some
35 ps) and on each precedence leaf (41 ps against an aim of 20). Hold
repair after the tree then padded the paths into them, the routed top
started the ECO at -152.9 ps with 1,839 hold buffers to add, and the ECO
ended at -244.9 ps on a crossbar input driven by a BUFx2 into 48.9 fF. The
skew was dropped.

Run 71 missed setup by 237.8 ps at global route from the order unit's
issue half register, which the tree had put 94 ps after the mean at the end
of a deep branch, into the crossbar's directory half registers, and its
ECO stopped with 37 router violations. From run 72 the issue half registers
are clocked 50 ps early with the issue index registers, which they sit
beside; paths into them kept 352 ps of setup and 74 ps of hold.

Threshold swaps in the ECO
--------------------------

The ECO's sizing left run 72 at -22.6 ps in the flow's timing, on some
hundreds of ends in the crossbar, the ack merge, the trackers and the
register file, with registers and gates of the slower thresholds on them.
The ECO now moves the cells on the paths that still miss setup, registers
too, to the SLVT cell of the same footprint where their pins keep 10 ps of
hold (``eco_fast_vt_swap``). The cells keep their places and wires.

Run 73 added the swaps to run 72: the flow's timing after the ECO read
-0.7 ps of setup and -5.5 ps of hold. Its build folder was lost with the
machine before sign-off read it.

Run 74: a clean build
---------------------

Run 74 rebuilt every level from commit 8151fa4 in an empty build folder,
the partitions on four layout threads and the top on eight, which the
Makefile now pins for each level. The top's flow figures equal run 73's.
Global route read -91.9 ps on the top; the ECO's first round repaired slew
on 117 nets, its second sized and swapped, and the swaps moved 1,377
cells; after the ECO the flow read setup -0.7 ps and hold -5.5 ps, with no
router violation. The partitions' sign-off runs read SIGNOFF PASS (27
checks each) with the figures recorded before.

The top's whole sign-off run (``runs/signoff/canterbury_ifr.txt``) reads
SIGNOFF FAIL: 27 checks pass, drc, lvs, mutants, crossings and port
buffers among them.

* slack: setup meets at every corner in both modes, +5.5 ps at SS (the
  register file's read data), for the first time at the top. Hold misses
  on 1 end at SS and TT (``ring_w_in_flit[543]``, -3.9 ps) and on 4 at
  FF (a ring entry's scan input, -4.2 ps, -6.0 ps in all).
* electrical: 15 pins over the 320 ps slew limit at SS, 4 at TT and FF.
  Eight are loads of the ECO's slew buffers in the four rows between the
  keep-out's north edge and the directory; their nets span 20 to 36 um,
  and the router took them 218 to 273 um round over the directory on M6
  and M7, since the rows lie between two obstructions below M6. The rest
  are the first cells of ring input nets that cross a bank from the east
  edge. Every core port has its buffer.
* ir: VDD drops 2.106% against 2% at a cell in those same rows
  (347.8, 174.7 um); VSS passes. Run 66, with 6.78 um of rows there,
  read 1.94%.

Runs 75 to 77: tries on the last misses
---------------------------------------

Each ran on a copy of run 74's build, from its ECO stage, and was judged by
sign-off's slack and electrical checks alone.

=====  ==============================================  ===============  ====================  =========================
Run    Change to run 74's ECO                          Flow setup/hold  Sign-off hold         Slews over 320 ps at SS
=====  ==============================================  ===============  ====================  =========================
75     slew repaired again in the second round         -22.2 / -6.4     not run               15 in the flow, 528 ps
76     hold mended by slower thresholds at the end     0.0 / -3.8       -6.7 ps SS, 4 ends    15, as run 74
77     the same, then a third round of hold buffers    -3.5 / -25.6     not run               not run
=====  ==============================================  ===============  ====================  =========================

Run 75's new slew buffers stood in the same rows and drove nets routed as
far round. Run 76 moved 69 cells one threshold slower where setup kept
12 ps, with the constraints read again as the final report reads them; its
worst remaining ends were ring inputs whose buffer was already of the
slowest threshold, and sign-off read setup +5.5 ps and hold -6.7 ps at SS
on ``ring_w_in_flit[570]`` and -0.8 ps at FF. Run 77's third round routed
1,214 nets again and left hold at -25.6 ps in the flow. None was kept: the
committed flow is run 74's.

What the next attempt needs, from these reports: the rows between the
keep-out and the directory hold the drop, the slews and a crowd of
directory pin nets, so they want to be wider again, which costs die height or the
north rows, or free of cells; and hold on the
ring inputs wants a guard in the threshold swap that reads the constraints
with the mean clock arrival taken again, as the final report does.
