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

The picture is the routed top (run 90 of `runs/runs.csv`, drawn by
`flow/scripts/image.tcl` in `make final-canterbury_ifr`): the four banks in
the corners, the directory at the north, and the top's own logic in the
region between them, beside the 40 x 40 um keep-out, with fill in the free
rows. The ring and ack pins lie on the side edges below the keep-out, the
ring port registers stand along the region's west and east edges, the core
ports' buffers in eight rows between the directory and the north edge, each
crossbar register toward a partition is fenced on the side of that
partition's pins, and neither the channel between the north and south banks
nor the rows between the keep-out and the directory hold cells.

**Status: the partitions are signed off, the top is not.** The figures below
come from run 90, a build of commit 3b3708d, unless they name another run;
only documents, records and a planted fault's patch have changed since. The
RTL is frozen at commit ed1688b: each direction's ack tracker holds 32
entries behind a 32-cycle launch gap, so a stop back-pressured by its banks
acknowledges its broadcasts at the unicast rate, and bank tag injections
beyond the word flip nothing. The bank and the directory read SIGNOFF PASS
in whole sign-off runs in both modes (`runs/signoff/`). The top's whole
sign-off run (`runs/signoff/canterbury_ifr.txt`) reads SIGNOFF FAIL with 25
checks passed, drc, lvs, mutants, crossings and power among them. Setup
misses at SS on 11 ring and ack inputs from the east edge (-30.3 ps), hold
misses on one ring input (-17.2 ps at SS, -16.9 ps at FF), and 53 first
cells of ring and ack input nets exceed the slew limit; these stand on the
pending list. The static drop now passes (VDD 1.62%, VSS 1.67%), and the ir
check failed only on the pending row that its pass made stale, which is
removed. The levels, faults and record checks failed for reasons of the run
itself: the partitions' own runs ended after it started, one planted fault's
patch no longer applied to the restructured ack merge, and the recorded
figures were those of run 74. A follow-up run of those checks on the same
layout, after the partitions' runs and with the pending list and planted
fault brought up to date, passes levels and faults, renews the recorded
figures, and reads slack OPEN. Each miss is on the pending list with its
figure and cause (`runs/2026-12-24-ack-tracker.rst`). The figures that sign-
off's record check compares are in `runs/signoff.csv`: the top's as renewed
on run 90, and the partitions' within 2% of theirs.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Latency, ring input to ack output, uncontended | at most 14 cycles for every bank | 14 cycles for every bank, opcode and direction (table below) | bench `+test=latency` |
| Throughput, flits in different banks and halves | 2 flits per cycle, less the update and directory entry write costs that the specification's Throughput target gives | 2.00 flits per cycle | bench `+test=workload` |
| Bank cost of a partial update among fills | a read and a write | 6.06 cycles per four fills and an update | bench `+test=bank_rate` |
| Broadcasts against unicasts under back-pressure | the same rate | 1.674 flits per cycle both ways with an update among five flits per bank, 1.852 with fills alone (own ack slots at the 32-cycle launch gap, no other empty slots) | bench `+test=ack_rate` |
| `clk` setup at SS with 5% OCV and 20 ps uncertainty | 666 ps, slack not negative | routed bank +0.6 ps, routed directory +5.4 ps, routed top -30.3 ps at SS on 11 east-edge inputs (every other corner and mode meets) in sign-off (run 90); flat timing -35.2 ps at SS (run 90) | sign-off reports, `runs/flat_timing.txt` |
| Hold at FF, 8 ps uncertainty | slack not negative | routed bank +6.9 ps, routed directory +4.9 ps; routed top -17.2 ps at SS, -15.3 ps at TT and -16.9 ps at FF on one ring input in both modes (sign-off, run 90); flat timing -38.1 ps at FF and -44.2 ps at SS on the same input (run 90) | sign-off reports, `runs/flat_timing.txt` |
| `pclk` | 100 MHz, asynchronous | constrained; the crossings check passes at every level, the top's reset synchronizer bypass included | `doc/constraints.rst`, sign-off `crossings` |
| Modes | `func`, `shift` | both timed at SS, TT and FF in every level's sign-off run, and at SS and FF in flat timing | sign-off reports, `make flat` |
| Port budgets | ring and ack 330 ps, core 270 ps, APB 4 ns | in the SDC of every level; partition budgets derived in `doc/constraints.rst`; sign-off's sdc check passes at every level | `constraints/`, sign-off `sdc` |
| SLVT share | at most 35% of cells | 7.6% bank, 13.5% directory, 15.8% top, 10.6% for the whole block (run 90) | `make check-slvt` |
| Starting utilization | 63% in both partitions | 62.7% bank, 63.0% directory | `make plan` |
| Top channels | at most 12 um | 10.8 um and 11.988 um | `make plan`, `make check` |
| Layers | partitions M1 to M5, top M1 to M7, M8 and M9 power | partitions routed on M2 to M5, the top on M2 to M7 | sign-off `routing` |
| Static IR drop | 3% per rail (top 2%, partitions 1%) | sign-off's ir check passes at 1% in both partitions; the top's passes at 2%, VDD 1.62% and VSS 1.67% (run 90); the project's own split check, at an input activity of 0.5, misses at every level (bank 2.73%, directory 2.29%, top 6.06% over its own cells, run 90) | sign-off reports, `signoff/pending` |
| Cells | about 270,000 | 308,221 in the routed layout of every level, with scan, repair and hold buffers (fill and taps left out, run 90) | `make check-slvt` |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | top 29 of 30 (17 of 20), bank 26 of 30 (19 of 20), directory 27 of 30 (15 of 20) | sign-off `mutants` on the frozen RTL |
| Coverage | 90% of lines and branches | top 99.76% and 99.25%, bank 100% and 100%, directory 100% and 99.32%, no exclusions | sign-off `coverage` |
| Sign-off | SIGNOFF PASS at every level | bank and directory SIGNOFF PASS; top SIGNOFF FAIL (slack failed, electrical open) (run 90), see the status above | `signoff/pending`, `runs/signoff/` |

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

The routed bank (run 90): eight data macros in one row of four slice pairs,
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
* Every level routed to GDS with no router violation (run 90,
  `runs/2026-12-24-ack-tracker.rst`).
* The bank and the directory: SIGNOFF PASS, every check in both modes, on
  run 90 (`runs/signoff/ifr_bank.txt`, `runs/signoff/ifr_dir.txt`). The
  bank's first whole run failed only its record check, since its cell area
  had moved by 2.3%; the figures of its placement check were recorded
  again and the second whole run passed.
* At the top, on run 90: lock, size, structure, design, bench, equiv,
  coverage, crossings, rtl, placement, lvs, gatesim, power, grid,
  parasitics, corners, mutants, macros, drc, exceptions, clocks,
  constrained, sdc, routing and goals pass in the whole run, and the static
  drop passes (VDD 1.62%, VSS 1.67%) where run 74 missed on VDD; levels and
  faults pass in a follow-up run of those checks
  (`runs/signoff/canterbury_ifr.txt`).
* The netlist checks (`make verify`) on run 90's netlists: the scan flush
  through every chain, the four-state reset and the equivalence proof pass
  at every level (9 checks). The top's scan flush failed once on a
  simulator build error (a precompiled header of the directory's block in
  the parallel build) and passed when run again alone.
* The project's own checks on run 90: SLVT share passes at every level
  (15.8% at the top), the latency table passes (14 cycles for every bank,
  opcode and direction), and the directory's clock arrival at its port
  registers passes.
* CI holds each routed level's setup and hold slack after the ECO to the
  pending list, and the pending rows are keyed by the items that miss.

Open, each with its figure and cause in `signoff/pending` or `runs/`:

* The top misses setup in sign-off at SS on 11 ends (run 90), by 30.3 ps
  on `ack_w_in_slot[37]` and 22.8 ps on `ring_w_in_flit[154]`: inputs from
  the east edge whose port wire crosses bank 1 (45 to 66 fF behind the
  specification's BUFx4 drive) into registers that the tree clocks 72 ps
  before the reference register of the budgets at SS. Fencing the ack slot
  registers by the edge (run 91) moved the worst end to the register
  file's debug read data at -47.0 ps and was not kept. Run 74 met setup.
* The top misses hold on `ring_w_in_flit[618]` by 17.2 ps at SS and
  16.9 ps at FF (3 ends at FF): the same east-edge input registers are
  clocked 63 ps after the reference register at FF; their clock arrival
  moves less between the corners than the reference register's (575.5
  against 647.4 ps at SS, 425.9 against 363.1 ps at FF), which was not
  traced further.
* The top's electrical check finds 53 pins over the 320 ps slew limit at
  SS, 19 at TT and 11 at FF (494.8 ps the worst), all of them the first
  cells of ring and ack input nets across the banks. Run 74's misses in
  the rows between the keep-out and the directory are gone with those rows.
* Flat timing on run 90 (`runs/flat_timing.txt`) reads setup -35.2 ps and
  hold -44.2 ps at SS, and hold -38.1 ps at FF, the worst hold end the same
  east-edge ring input, whose register the flat timing clocks 130 ps after
  its reference register.
* Own checks on run 90: clock arrival at the port registers misses in the
  bank (6 of 1,882 beyond 15 ps at SS, by at most 15.1 ps) and at the top
  (30 misses, up to +69.8 ps from a bank's registers); the own drop split,
  at an input activity of 0.5, misses at every level (bank 2.73%, directory
  2.29%, top 6.06% over its own cells, and 3.03 to 4.29% at the partitions
  with their own drops added).
* The flow's own timing after the ECO reads -1.1 ps on the bank, where
  sign-off reads +0.6 ps; CI accepts it under its own pending row.
* Known weaknesses: the bank meets setup by 0.6 ps and hold by 6.9 ps in
  sign-off, and reaches the mutant bar exactly (26 of 30); survivors are
  single ECC columns and mutants that the ports cannot see, each with its
  reason in the sign-off run's notes. The ECO times edge-pin inputs 45 ps
  over budget because sign-off's drive cell delay on those wires reads 30
  to 39 ps more than the flow's. The top's equivalence proof takes copies
  of a clock gate to power up alike. The ring pins use 69% of the M6 tracks
  on each side edge. The top's results move by ten to fifty picoseconds
  with small changes of its inputs (runs 61 to 91), so a single run's
  figure is not a margin. The bench fills 16 of the 32 tracker entries in
  its ack order test, and its random runs send own slots at most 6 cycles
  late. The ack rate holds while a broadcast's waits on its whole path stay
  within 22 cycles and the ring leaves the empty slots that the interface
  page asks for (review rows B9 to B11). With the planted fault
  `ack_txn_only` the `ack_rate` run takes 497 s before it fails. The top's
  scan flush failed once on a simulator build error in the parallel build
  and can do so in CI. The bench takes 18 to 23 s of sign-off's 40 s here.

## Using the repository

You need the machine's sign-off command, `signoff`, which is the project's
sign-off and is not part of this repository. The synthesis, layout,
simulation and equivalence tools are named, with their versions and the step
that each runs, in `tools/README.rst`. Verilator, OpenROAD, KLayout and Yosys are
used as installed, and `make model` needs Rumur (Debian package `rumur`).
CI builds and routes every level and runs the netlist checks. It passed
on commit 51a1cf3 in 4,303 s, which is over the 30 minutes that CI aims
at, and has not been run on the commits after it. A clean build of every
level took about 12 minutes here (run 78), the partitions side by side on
four layout threads each and then the top on eight. The Makefile pins
those counts, since the router's results depend on them. On run 90 the
directory's whole sign-off run took 41 minutes at three jobs, the bank's
46 at three and 37 at four, and the top's 101 minutes at six jobs beside
the partitions' runs.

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
