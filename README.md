# canterbury-ifr

canterbury-ifr is the multicast invalidate-and-fill receiver of one ring stop
in a 128-core server processor, built in ASAP7 at 1.5 GHz. It takes 640-bit
flits from both directions of the coherence ring, forwards those meant for
later stops in 4 cycles, orders the local ones, steers them through a 2x4
crossbar to four data banks and a 16-way sharer directory, sends invalidates
to the stop's four cores, and acknowledges every broadcast on the ack ring.
It is a top level (`canterbury_ifr`) with four bank partitions (`ifr_bank`)
and one directory partition (`ifr_dir`), 64 SRAM macros in all.

![Routed top level](doc/images/canterbury_ifr_route.png)

The picture is the routed top (run 107 of `runs/runs.csv`, drawn by
`flow/scripts/image.tcl` in `make final-canterbury_ifr`): the four banks in
the corners, the directory at the north, and the top's own logic in the
region between them, beside the 40 x 40 um keep-out, with fill in the free
rows. The ring and ack pins lie on the side edges below the keep-out, with
their wires across the banks held within 200 um, the ring port registers
stand along the region's west and east edges, the core ports' buffers in
eight rows between the directory and the north edge, each crossbar register
toward a partition is fenced on the side of that partition's pins, and
neither the channel between the north and south banks nor the rows between
the keep-out and the directory hold cells.

**Status: the partitions are signed off, the top is not.** The figures below
come from run 107, a build of commit fc1ea60, unless they name another run;
only documents and records have changed since. The RTL is frozen at commit
ed1688b. The bank and the directory read SIGNOFF PASS in whole sign-off runs
in both modes (`runs/signoff/`, on run 107's partition files, whose DEF
and netlists every run of this record and CI's build from an empty folder
reproduced byte for byte). The top meets setup at every corner in both modes in sign-off,
by +0.2 ps at SS. Its whole sign-off run (`runs/signoff/canterbury_ifr.txt`)
is open on two items, both on the pending list with figure and cause: hold
on two scan inputs of tracker registers (-3.0 ps at FF, met at SS and TT)
and one slew buffer over the slew limit at the keep-out's corner
(331.0 ps). Every ring and ack input meets hold at every corner.
The whole run reads SIGNOFF FAIL with 27 checks passed. Besides those two
items, its levels check failed, since the partitions' GDS had been written
again, with new time stamps, after their sign-off runs had judged them, and
its record check failed on power (the top alone, while levels fails) and on
the count of timed ends. The partitions' sign-off runs were repeated on the
GDS as it stands and passed again, and a follow-up run of the top's levels,
size, placement, power, routing, slack and record checks with `--record`
passed levels and wrote run 107's figures (power 628.94 mW with the
partitions) to `runs/signoff.csv`; it does not write the count of timed
ends, which stays at 84,068 there against the 89,080 that the whole run
read.
The partitions' clock pins now aim at the routed mean of the top's
registers, so that flat timing of both levels reads setup -12.7 ps and hold
-2.7 ps (run 74, before the 32-entry tracker: -20.7 and -11.4 ps), and the
clock-arrival check 16 misses up to +35.7 ps (run 74: 23 up to +65.8 ps).
The figures that sign-off's record check compares are in
`runs/signoff.csv`. The run record is `runs/2026-12-24-partition-clocks.rst`.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Latency, ring input to ack output, uncontended | at most 14 cycles for every bank | 14 cycles for every bank, opcode and direction (table below) | bench `+test=latency` |
| Throughput, flits in different banks and halves | 2 flits per cycle, less the update and directory entry write costs that the specification's Throughput target gives | 2.00 flits per cycle | bench `+test=workload` |
| Bank cost of a partial update among fills | a read and a write | 6.06 cycles per four fills and an update | bench `+test=bank_rate` |
| Broadcasts against unicasts under back-pressure | the same rate | 1.674 flits per cycle both ways with an update among five flits per bank, 1.852 with fills alone (own ack slots at the 32-cycle launch gap, no other empty slots) | bench `+test=ack_rate` |
| `clk` setup at SS with 5% OCV and 20 ps uncertainty | 666 ps, slack not negative | routed bank +0.6 ps, routed directory +5.4 ps (run 90), routed top +0.2 ps at SS, met at every corner in both modes (run 107), in sign-off; flat timing -12.7 ps at SS (run 107) | sign-off reports, `runs/flat_timing.txt` |
| Hold at FF, 8 ps uncertainty | slack not negative | routed bank +6.9 ps, routed directory +4.9 ps (run 90); routed top -3.0 ps at FF on two scan inputs of tracker registers in both modes, met at SS and TT, every ring and ack input met (sign-off, run 107); flat timing -2.7 ps at FF, met at SS (run 107) | sign-off reports, `runs/flat_timing.txt` |
| `pclk` | 100 MHz, asynchronous | constrained; the crossings check passes at every level, the top's reset synchronizer bypass included | `doc/constraints.rst`, sign-off `crossings` |
| Modes | `func`, `shift` | both timed at SS, TT and FF in every level's sign-off run, and at SS and FF in flat timing | sign-off reports, `make flat` |
| Port budgets | ring and ack 330 ps, core 270 ps, APB 4 ns | in the SDC of every level; partition budgets derived in `doc/constraints.rst`; sign-off's sdc check passes at every level | `constraints/`, sign-off `sdc` |
| SLVT share | at most 35% of cells | 7.6% bank, 13.5% directory, 16.4% top, 10.8% for the whole block (run 107) | `make check-slvt` |
| Starting utilization | 63% in both partitions | 62.7% bank, 63.0% directory | `make plan` |
| Top channels | at most 12 um | 10.8 um and 11.988 um | `make plan`, `make check` |
| Layers | partitions M1 to M5, top M1 to M7, M8 and M9 power | partitions routed on M2 to M5, the top on M2 to M7 | sign-off `routing` |
| Static IR drop | 3% per rail (top 2%, partitions 1%) | sign-off's ir check passes at 1% in both partitions (run 90); the top's passes at 2% (run 107); the project's own split check, at an input activity of 0.5, misses at every level (bank 2.73%, directory 2.29% on run 90, top 5.93% over its own cells on run 107) | sign-off reports, `signoff/pending` |
| Cells | about 270,000 | 307,490 in the routed layout of every level, with scan, repair and hold buffers (fill and taps left out, run 107) | `make check-slvt` |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | top 29 of 30 (17 of 20), bank 26 of 30 (19 of 20), directory 27 of 30 (15 of 20) | sign-off `mutants` on the frozen RTL |
| Coverage | 90% of lines and branches | top 99.76% and 99.25%, bank 100% and 100%, directory 100% and 99.32%, no exclusions | sign-off `coverage` |
| Sign-off | SIGNOFF PASS at every level | bank and directory SIGNOFF PASS (run 107); top SIGNOFF FAIL in its whole run (27 checks passed), failing levels and record, with slack (hold) and electrical (one slew) open (run 107), see the status above | `signoff/pending`, `runs/signoff/` |

Uncontended latency from the testbench (`+test=latency`), in cycles from the
flit on the ring input pins to the stop's bit on the ack output pins:

| Bank | Fill | Update | Invalidate | Reserved opcode |
| --- | --- | --- | --- | --- |
| 0 | 14 | 14 | 14 | 14 |
| 1 | 14 | 14 | 14 | 14 |
| 2 | 14 | 14 | 14 | 14 |
| 3 | 14 | 14 | 14 | 14 |

Each entry holds for both ring directions.

![Routed bank](doc/images/ifr_bank_route.png)

The routed bank (run 90, the same in run 107): eight data macros in one row of four slice pairs,
the way 0 and way 1 macros of each 128-bit slice facing one channel, and
the check-bit and tag pairs along the north edge.

## What is closed and what is open

Closed:

* The specification, interface, microarchitecture and constraints pages,
  and the review table (`doc/design_review.rst`) with every finding covered
  by a test, a run or an open item.
* Two protocol models (`make model`) with fourteen broken variants, each
  failing on its own counterexample.
* The full-size RTL of every level (`LANES` = 8), frozen at commit ed1688b
  (`doc/specification.rst`, RTL freeze), and an eleven-run bench that
  passes at every level, with mutants and coverage at their bars.
* Broadcasts acknowledged at the unicast rate under back-pressure (bench
  `ack_rate`: 1.674 flits per cycle both ways, against 1.021 as broadcasts
  before the change), and bank injections beyond the word (bench `ecc`).
* Every level routed to GDS with no router violation (run 107,
  `runs/2026-12-24-partition-clocks.rst`).
* The bank and the directory: SIGNOFF PASS, every check in both modes, on
  run 107's partition files (`runs/signoff/ifr_bank.txt`,
  `runs/signoff/ifr_dir.txt`), and before on run 101's, whose DEF and
  netlists runs 102 to 107 and CI's build from an empty folder reproduced
  byte for byte.
* At the top, on run 107: setup in sign-off at every corner in both modes
  (+0.2 ps at SS), hold on every ring and ack input at every corner, and
  lock, size, structure, design, bench, equiv, coverage, crossings, rtl,
  gatesim, lvs, placement, grid, parasitics, corners, power, mutants, drc,
  macros, ir, exceptions, clocks, constrained, sdc, routing, goals and faults in the whole run (`runs/signoff/canterbury_ifr.txt`).
* The netlist checks (`make verify`): the scan flush through every chain,
  the four-state reset and the equivalence proof pass at every level on run
  107's netlists.
* The project's own checks on run 107: SLVT share passes at every level
  (16.4% at the top), the latency table passes (14 cycles for every bank,
  opcode and direction), and the directory's clock arrival at its port
  registers passes.
* CI (`.ci/run`) passed on commit fc1ea60 with this landing's pending list,
  from an empty build folder and an empty HOME, and its build gave run
  107's files byte for byte. It holds each routed level's setup and hold
  slack after the ECO to the pending list, and the pending rows are keyed by
  the items that miss.

Open, each with its figure and cause in `signoff/pending` or `runs/`:

* The top misses hold in sign-off by 3.0 ps at FF in both modes on the scan
  input of `u_tracker_west.entry_source[131]` (and by 0.6 ps on a second
  one), driven by a merge register 2.7 um away, and meets it at SS and TT.
  The ECO's threshold swap moved both registers to SLVT on paths short of
  setup; that step checks the hold of a swapped cell's outputs but not of a
  register's own scan input.
* The top's electrical check finds 1 pin over the 320 ps slew limit at SS
  in both modes (331.0 ps): an ECO slew buffer on a crossbar data path at
  the keep-out's north-east corner, whose driver stands 46 um west and
  23 um south of it.
* Flat timing on run 107 (`runs/flat_timing.txt`) reads setup -12.7 ps at
  SS, from bank 1's `done_valid` register into a tracker register, and
  -12.6 ps on a crossbar path, both met in the top's sign-off; and hold
  -2.7 ps at FF on the top's own scan-path miss and -0.4 ps on one ring
  input. The flat budgets count from the mean over both levels' registers,
  which still lies some 10 ps before the top's own, and the flat report
  reads the layout tool's extraction, on which the ring inputs read 20 ps
  and more less hold than in the top's own timing. Run 74 read setup
  -20.7 ps and hold -11.4 ps at FF there.
* Own checks: clock arrival at the port registers misses in the bank (6 of
  1,882 beyond 15 ps at SS, by at most 15.1 ps, run 90) and at the top (16
  misses, up to +35.7 ps from a bank's registers, run 107; 23 up to
  +65.8 ps on run 74): the top's registers that face a partition spread
  over some 35 ps, wider than the check's window. The own drop split, at an
  input activity of 0.5, misses at every level (bank 2.73%, directory 2.29%
  on run 90, top 5.93% over its own cells on run 107, and 3.03 to 4.29% at
  the partitions with their own drops added).
* The flow's own timing after the ECO reads setup -1.1 ps on the bank and
  -0.9 ps on the top (bank 3's `in_credit` into a tracker register), where
  sign-off meets setup (+0.6 ps and +0.2 ps); CI accepts each under its own
  pending row (`eco_setup_ifr_bank`, `eco_setup_canterbury_ifr`), so CI's
  routed-slack gate passes for the top through that row and not on the
  flow's own figure.
* Known weaknesses: the top meets setup by 0.2 ps, the bank by 0.6 ps and
  hold by 6.9 ps in sign-off, and the bank reaches the mutant bar exactly
  (26 of 30); survivors are single ECC columns and mutants that the ports
  cannot see, each with its reason in the sign-off run's notes. The top's
  partition outputs into the trackers and the CSR read data set how late
  the partitions can be clocked: later, as the clock check and flat timing
  ask, costs them setup. The top's ECO reads OpenRCX's extraction, as
  sign-off does, and within its rounds times the ring, ack and strap inputs
  10 ps over budget, since there the port budgets count from a reference
  register chosen before extraction; its port balancing step reads the
  constraints afresh and matched sign-off within 1.6 ps on every ring and
  ack input (run 101), but the router moves neighbouring port wires when it
  routes the step's buffers, and the threshold swaps after it mend the
  setup that this costs. The partitions' ECOs read the layout tool's own
  extraction. The top's equivalence proof takes copies of a clock gate to
  power up alike. The ring pins use 69% of the M6 tracks on each side edge.
  The top's results move by ten to fifty picoseconds with small changes of
  its inputs (runs 61 to 107), so a single run's figure is not a margin.
  The bench fills 16 of the 32 tracker entries in its ack order test, and
  its random runs send own slots at most 6 cycles late. The ack rate holds
  while a broadcast's waits on its whole path stay within 22 cycles and the
  ring leaves the empty slots that the interface page asks for (review rows
  B9 to B11). With the planted fault `ack_txn_only` the `ack_rate` run
  takes 497 s before it fails. The top's scan flush failed once on a
  simulator build error in the parallel build (run 90) and can do so in
  CI. The bench takes 18 to 23 s of sign-off's 40 s here.
  A level's GDS carries the time it was written, so a stage that runs again
  gives a GDS that differs from the one that sign-off judged, and the top's
  levels check then needs the partitions' runs again, as on run 107.

## Using the repository

You need the machine's sign-off command, `signoff`, which is the project's
sign-off and is not part of this repository. The synthesis, layout,
simulation and equivalence tools are named, with their versions and the step
that each runs, in `tools/README.rst`. Verilator, OpenROAD, KLayout and Yosys are
used as installed, and `make model` needs Rumur (Debian package `rumur`).
CI builds and routes every level and runs the netlist checks. It passed
on commit fc1ea60 in 2,988 s (run 107's build), which is over the 30
minutes that CI aims at. A clean build of every
level took about 12 minutes here (run 78), the partitions side by side on
four layout threads each and then the top on eight. The Makefile pins
those counts, since the router's results depend on them. On run 101 the
directory's whole sign-off run took 42 minutes and the bank's 47 at three
jobs each, side by side; on run 107 the top's took 95 minutes at eight jobs
beside CI's run.

| Command | What it does |
| --- | --- |
| `make -j4 ci` | The test command: lock check, bench, mutants and coverage at every level, the flow through placement and then routing as far as each level goes, each routed level's setup and hold slack after the ECO held to the pending list, early sign-off on every placed level, the floorplan and scan check, the netlist checks and the own checks' bad inputs (`.ci/run` calls it) |
| `make bench` | Builds the testbench once and runs its eleven runs |
| `make model` | Runs the two protocol models and their broken variants (outside CI) |
| `make place` | Synthesis, scan, floorplan, power grid and placement of every level |
| `make route` | Clock tree, routing, ECO and GDS of every level |
| `make signoff` | Rebuilds every level to GDS and runs the sign-off command, flat timing, the netlist checks and the project's own checks |
| `make verify` | Scan flush, four-state reset and equivalence of every level's last netlist |
| `make own-checks` | SLVT share, latency table, clock arrival at port registers and IR-drop split |

`build/` is where every result goes; make it a link to a folder outside the
checkout. A stage is redone only when the content of its inputs changes.

## Where things are

| Folder | Contents |
| --- | --- |
| `doc/` | The specification, interface, microarchitecture, constraints and review table |
| `rtl/` | The Verilog of the top, the bank, the directory and the shared wrappers |
| `tb/` | The reference model and the testbench, with behavioural macro models |
| `model/` | The message and pipeline models |
| `constraints/` | SDC of every level and mode |
| `flow/` | The floorplan, power grid, placement, clock, routing and ECO scripts |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |
| `signoff/` | Sign-off configurations, the locked limits and the pending list |
| `runs/` | The run table and a record of each run that decided something |
| `tests/` | Unit benches, the target-check cases and planted faults |
