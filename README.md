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

The picture is the routed top (run 100 of `runs/runs.csv`, drawn by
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
come from run 100, a build of commit 5572067, unless they name another run;
only documents and records have changed since. The RTL is frozen at commit
ed1688b. The bank and the directory read SIGNOFF PASS in whole sign-off runs
in both modes (`runs/signoff/`, run 90); run 100 rebuilt their stages and
got the same files, byte for byte. The top meets setup at every corner in
both modes in sign-off (+3.8 ps at SS). Its whole sign-off run
(`runs/signoff/canterbury_ifr.txt`) is open on two items, both on the
pending list with figure and cause: hold on one ring input (-3.9 ps at FF,
-1.0 ps at TT, met at SS) and two slew buffers over the slew limit, on a scan
path beside the keep-out (412.2 ps). Both read better than before the
32-entry tracker (run 74: hold -3.9 ps at SS and -4.2 ps at FF, 15 slews up
to 483.2 ps). The whole run reads SIGNOFF FAIL with 28 checks passed, on its record check alone, whose figures were still run 90's: setup, hold and wire length moved with the mend; a follow-up run of the timing, layout and record checks records run 100's figures (`runs/signoff/canterbury_ifr.txt`), all but the count of timed ends, which that run does not write and which stays at 84,068 against the 89,080 that the whole runs of runs 90 and 100 read. The figures that sign-off's record check compares are
in `runs/signoff.csv`. The run record is `runs/2026-12-24-port-wires.rst`.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Latency, ring input to ack output, uncontended | at most 14 cycles for every bank | 14 cycles for every bank, opcode and direction (table below) | bench `+test=latency` |
| Throughput, flits in different banks and halves | 2 flits per cycle, less the update and directory entry write costs that the specification's Throughput target gives | 2.00 flits per cycle | bench `+test=workload` |
| Bank cost of a partial update among fills | a read and a write | 6.06 cycles per four fills and an update | bench `+test=bank_rate` |
| Broadcasts against unicasts under back-pressure | the same rate | 1.674 flits per cycle both ways with an update among five flits per bank, 1.852 with fills alone (own ack slots at the 32-cycle launch gap, no other empty slots) | bench `+test=ack_rate` |
| `clk` setup at SS with 5% OCV and 20 ps uncertainty | 666 ps, slack not negative | routed bank +0.6 ps, routed directory +5.4 ps (run 90), routed top +3.8 ps at SS, met at every corner in both modes (run 100), in sign-off; flat timing -12.3 ps at SS (run 100) | sign-off reports, `runs/flat_timing.txt` |
| Hold at FF, 8 ps uncertainty | slack not negative | routed bank +6.9 ps, routed directory +4.9 ps (run 90); routed top -3.9 ps at FF and -1.0 ps at TT on one ring input in both modes, +2.2 ps at SS (sign-off, run 100); flat timing -26.7 ps at FF and -25.7 ps at SS on ring inputs (run 100) | sign-off reports, `runs/flat_timing.txt` |
| `pclk` | 100 MHz, asynchronous | constrained; the crossings check passes at every level, the top's reset synchronizer bypass included | `doc/constraints.rst`, sign-off `crossings` |
| Modes | `func`, `shift` | both timed at SS, TT and FF in every level's sign-off run, and at SS and FF in flat timing | sign-off reports, `make flat` |
| Port budgets | ring and ack 330 ps, core 270 ps, APB 4 ns | in the SDC of every level; partition budgets derived in `doc/constraints.rst`; sign-off's sdc check passes at every level | `constraints/`, sign-off `sdc` |
| SLVT share | at most 35% of cells | 7.6% bank, 13.5% directory, 14.6% top, 10.3% for the whole block (run 100) | `make check-slvt` |
| Starting utilization | 63% in both partitions | 62.7% bank, 63.0% directory | `make plan` |
| Top channels | at most 12 um | 10.8 um and 11.988 um | `make plan`, `make check` |
| Layers | partitions M1 to M5, top M1 to M7, M8 and M9 power | partitions routed on M2 to M5, the top on M2 to M7 | sign-off `routing` |
| Static IR drop | 3% per rail (top 2%, partitions 1%) | sign-off's ir check passes at 1% in both partitions (run 90); the top's passes at 2% (run 100); the project's own split check, at an input activity of 0.5, misses at every level (bank 2.73%, directory 2.29% on run 90, top 5.96% over its own cells on run 100) | sign-off reports, `signoff/pending` |
| Cells | about 270,000 | 308,661 in the routed layout of every level, with scan, repair and hold buffers (fill and taps left out, run 100) | `make check-slvt` |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | top 29 of 30 (17 of 20), bank 26 of 30 (19 of 20), directory 27 of 30 (15 of 20) | sign-off `mutants` on the frozen RTL |
| Coverage | 90% of lines and branches | top 99.76% and 99.25%, bank 100% and 100%, directory 100% and 99.32%, no exclusions | sign-off `coverage` |
| Sign-off | SIGNOFF PASS at every level | bank and directory SIGNOFF PASS (run 90); top SIGNOFF FAIL on the record check of run 90's figures, with slack (hold) and electrical (two slews) open (run 100), see the status above | `signoff/pending`, `runs/signoff/` |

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

The routed bank (run 90, the same in run 100): eight data macros in one row of four slice pairs,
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
* Every level routed to GDS with no router violation (run 100,
  `runs/2026-12-24-port-wires.rst`).
* The bank and the directory: SIGNOFF PASS, every check in both modes, on
  run 90 (`runs/signoff/ifr_bank.txt`, `runs/signoff/ifr_dir.txt`), whose
  files run 100 reproduced byte for byte. The bank's first whole run failed
  only its record check, since its cell area had moved by 2.3%; the figures
  of its placement check were recorded again and the second whole run
  passed.
* At the top, on run 100: setup in sign-off at every corner in both modes
  (+3.8 ps at SS), and lock, size, structure, design, bench, equiv, coverage, rtl, placement, grid, lvs, gatesim, parasitics, corners, macros, power, mutants, crossings, ir, drc, exceptions, clocks, constrained, sdc, routing, levels, goals and faults in the whole run (`runs/signoff/canterbury_ifr.txt`).
* The netlist checks (`make verify`): the scan flush through every chain,
  the four-state reset and the equivalence proof pass at the top on run
  100's netlist, and at the partitions on run 90's, which run 100 equals.
* The project's own checks on run 100: SLVT share passes at every level
  (14.6% at the top), the latency table passes (14 cycles for every bank,
  opcode and direction), and the directory's clock arrival at its port
  registers passes (run 90).
* CI holds each routed level's setup and hold slack after the ECO to the
  pending list, and the pending rows are keyed by the items that miss.

Open, each with its figure and cause in `signoff/pending` or `runs/`:

* The top misses hold in sign-off on `ring_w_in_flit[389]` by 3.9 ps at FF
  and 1.0 ps at TT in both modes, and meets it at SS (+2.2 ps). Behind the
  specification's drive and a bank's width of wire, a ring input keeps a
  window of a few picoseconds between setup at SS and hold at FF, and the
  ECO's hold repair did not pad this end.
* The top's electrical check finds 2 pins over the 320 ps slew limit at SS
  in both modes (412.2 ps the worst): two slew buffers that the ECO put on a
  scan path on either side of the keep-out, in the rows between its north
  edge and the directory, 46 um apart. The first cells of the ring and ack
  inputs, 53 pins on run 90, are now within the limit.
* Flat timing on run 100 (`runs/flat_timing.txt`) reads setup -12.3 ps at
  SS, on a crossbar path that the top's sign-off meets, and hold -25.7 ps
  at SS and -26.7 ps at FF on ring inputs: the flat mean counts the
  partitions' registers, which the top clocks 10 to 62 ps before its own
  registers that face them, so the inputs' registers stand late against the
  flat reference register. Run 74 read hold -11.4 ps at FF there.
* Own checks: clock arrival at the port registers misses in the bank (6 of
  1,882 beyond 15 ps at SS, by at most 15.1 ps, run 90) and at the top (26
  misses, up to +61.5 ps from a bank's registers, run 100; 23 up to
  +65.8 ps on run 74); the own drop split, at an input activity of 0.5,
  misses at every level (bank 2.73%, directory 2.29% on run 90, top 5.96%
  over its own cells on run 100, and 3.03 to 4.29% at the partitions with
  their own drops added).
* The flow's own timing after the ECO reads -1.1 ps on the bank, where
  sign-off reads +0.6 ps; CI accepts it under its own pending row.
* Known weaknesses: the top meets setup by 3.8 ps, the bank by 0.6 ps and
  hold by 6.9 ps in sign-off, and the bank reaches the mutant bar exactly
  (26 of 30); survivors are single ECC columns and mutants that the ports
  cannot see, each with its reason in the sign-off run's notes. The top's
  ECO reads OpenRCX's extraction, as sign-off does, and times the ring, ack
  and strap inputs 10 ps over budget, since within its rounds the port
  budgets count from a reference register chosen before extraction; the
  partitions' ECOs read the layout tool's own extraction. The top's equivalence proof takes copies of a
  clock gate to power up alike. The ring pins use 69% of the M6 tracks on
  each side edge. The top's results move by ten to fifty picoseconds with
  small changes of its inputs (runs 61 to 99), so a single run's figure is
  not a margin. The bench fills 16 of the 32 tracker entries in its ack
  order test, and its random runs send own slots at most 6 cycles late. The
  ack rate holds while a broadcast's waits on its whole path stay within 22
  cycles and the ring leaves the empty slots that the interface page asks
  for (review rows B9 to B11). With the planted fault `ack_txn_only` the
  `ack_rate` run takes 497 s before it fails. The top's scan flush failed
  once on a simulator build error in the parallel build (run 90) and can do
  so in CI. The bench takes 18 to 23 s of sign-off's 40 s here.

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
