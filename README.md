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

The picture is the routed top (run 43 of `runs/runs.csv`, drawn by
`flow/scripts/image.tcl` in `make final-canterbury_ifr`): the four banks in
the corners, the directory at the north, and the top's own logic in the
region between them, beside the 40 x 40 um keep-out, with fill in the free
rows. The ring and ack pins lie on the side edges below the keep-out, the
ring port registers stand along the region's west and east edges, each
crossbar register toward a partition is fenced on the side of that
partition's pins, and the channel between the north and south banks holds
no cells.

**Status: not signed off.** Every level is routed to GDS with no router
violation. The partitions have full sign-off reports and read SIGNOFF OPEN
on their setup slack. The top's sign-off run was stopped during drc after
84 minutes, so it has no verdict: of the checks that had reported, slack
and electrical fail (both on the pending list), power and ir stopped on a
configuration error since mended, and the other fourteen pass; power, ir,
grid and macros then passed in runs of their own. The layout of record was
built at commit f421613 (RTL frozen at 94ab875); the partitions'
sign-off figures come from commit fd40fec, whose partition layouts the
later commits rebuild with the same timing views byte for byte, and the top's from commit f421613 (`runs/signoff/`).

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Latency, ring input to ack output, uncontended | at most 14 cycles for every bank | 14 cycles for every bank, opcode and direction (table below) | bench `+test=latency` |
| Throughput, flits in different banks and halves | 2 flits per cycle | 2.00 flits per cycle | bench `+test=workload` |
| Bank cost of a partial update among fills | a read and a write | 6.03 cycles per four fills and an update | bench `+test=bank_rate` |
| `clk` setup at SS with 5% OCV and 20 ps uncertainty | 666 ps, slack not negative | routed bank -16.4 ps, routed directory -0.2 ps, routed top -76.1 ps on 410 ends (sign-off); flat timing across the hierarchy -88.2 ps (run 43) | sign-off reports, `runs/flat_timing.txt` |
| Hold at FF, 8 ps uncertainty | slack not negative | routed bank +3.4 ps, routed directory +6.2 ps, routed top +3.3 ps in func, -42.2 ps in shift on `rst_n` (sign-off); flat timing -12.7 ps at FF and -15.2 ps at SS in func, -46.1 ps at FF in shift (run 43) | sign-off reports, `runs/flat_timing.txt` |
| `pclk` | 100 MHz, asynchronous | constrained; the crossings check passes at every level, the top's reset synchronizer bypass included | `doc/constraints.rst`, sign-off `crossings` |
| Modes | `func`, `shift` | both timed at SS, TT and FF in every level's sign-off run, and at SS and FF in flat timing | sign-off reports, `make flat` |
| Port budgets | ring and ack 330 ps, core 270 ps, APB 4 ns | in the SDC of every level; partition budgets derived in `doc/constraints.rst`; early sign-off passes on every placed level (top run 32) | `constraints/`, `signoff run --early` |
| SLVT share | at most 35% of cells | 6.2% bank, 14.0% directory, 15.0% top (routed), 9.4% for the whole block | `make check-slvt` |
| Starting utilization | 63% in both partitions | 62.7% bank, 63.0% directory | `make plan` |
| Top channels | at most 12 um | 10.8 um and 11.988 um | `make plan`, `make check` |
| Layers | partitions M1 to M5, top M1 to M7, M8 and M9 power | partitions routed on M2 to M5, the top on M2 to M7 | sign-off `routing` |
| Static IR drop | 3% per rail (top 2%, partitions 1%) | sign-off's ir check passes at 1% in both partitions, and at the top at 1.89% (13.2 mV) with the partitions drawing no power, which leaves it optimistic; the project's own split check misses in both partitions (bank 1.90% VDD and 2.03% VSS, directory 2.86% and 2.51% at an input activity of 0.5, on run 43's top vias), top 6.27% over its own cells and 11.2 to 16.3% at the partitions, each drawn at one node (own check) | sign-off reports, `signoff/pending` |
| Cells | about 270,000 | 201,317 synthesized; 310,004 in the routed layout of every level, with scan, repair and hold buffers (fill and taps left out) | `make check-slvt` |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | top 29 of 30 (17 of 20) on the frozen RTL, bank 26 of 30 (19 of 20), directory 27 of 30 (16 of 20) | sign-off `mutants`: the top's on the RTL of commit 94ab875, the partitions' on the bench of commit 75c70b7 |
| Coverage | 90% of lines and branches | top 99.76% and 99.25%, bank 100% and 100%, directory 100% and 99.32%, no exclusions | sign-off `coverage`, same bench |
| Sign-off | SIGNOFF PASS at every level | partitions SIGNOFF OPEN (slack on the pending list); the top's run stopped during drc with slack and electrical failing | `signoff/pending`, `runs/signoff/` |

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

The routed bank (run 26): eight data macros in one row of four slice pairs,
the way 0 and way 1 macros of each 128-bit slice facing one channel, and
the check-bit and tag pairs along the north edge.

## What is closed and what is open

Closed:

* The specification, interface, microarchitecture and constraints pages,
  and the review table (`doc/design_review.rst`) with every finding covered
  by a test, a run or an open item.
* Two protocol models (`make model`) with fourteen broken variants, each
  failing on its own counterexample.
* The full-size RTL of every level (`LANES` = 8), frozen at commit 94ab875
  (`doc/specification.rst`, RTL freeze), and a ten-run bench that passes at
  every level, with mutants and coverage at their bars.
* Every level routed to GDS with no router violation: the bank (run 26),
  the directory (run 31) and the top (run 43, `runs/2026-12-21-canterbury_ifr-route.rst`).
* Full sign-off runs of both partitions in both modes, which pass all but
  slack. At the top, lock, size, structure, design, placement, equivalence,
  coverage, bench, rtl, crossings, gatesim, lvs, parasitics and corners
  pass in a run that was stopped during drc, and power, ir, grid and
  macros pass in runs of their own (`runs/signoff/canterbury_ifr.txt`);
  a run of routing and clocks was stopped before they reported.
* Flat timing across the hierarchy at SS and FF in both modes, every
  partition copy read with its own parasitics (`make flat`,
  `runs/flat_timing.txt`).
* The netlist checks (`make verify`): the scan flush through every chain
  and the four-state reset pass at every level on the routed netlists; the
  routed directory's netlist proves equal to its RTL.
* The project's own checks (`make own-checks`): SLVT share and latency table
  pass; clock arrival at port registers passes for the directory.

Open, each with its figure and cause in `signoff/pending` or `runs/`:

* The top misses setup by 76.1 ps at SS (410 ends): the order unit's
  issue index through the crossbar's request multiplexer into the crossbar
  registers, which stand right of the keep-out beside the east banks' pins,
  on long wires. Its shift mode misses hold by 50.3 ps on `rst_n` into the
  reset synchronizer's first stage. Sign-off's electrical check finds 141
  pins over the 320 ps slew limit at SS, on long wires that the top's ECO
  leaves alone, and 202 ports with no buffer before logic, 200 of them wired
  straight to partition pins, whose port buffers the placement stage takes
  off. The top's drc did not finish: the 79 of 453 windows traced held
  89,636 markers, most of them via enclosure rules, not looked into; routing,
  grid, macros, clocks, sdc, constrained, exceptions, mutants, faults,
  levels and goals did not report in that run. power and ir, which had
  stopped on the SRAM entries of the top's power table, pass in a run of
  their own (84.5 mW, 1.89% drop), but the partitions drew no power there:
  sign-off takes a partition's power only from its views or the power
  table, which name none, so the top's drop leaves out the partitions'
  542 mW.
* The top's clock tree puts the partitions' clock pins early by their
  stated insertion delays on placement estimates; on routed wires the top's
  registers moved 34 ps later, so the top registers that face the
  partitions stand +8.0 to +41.4 ps from the partitions' registers (own
  clock check, 21 ends beyond 15 ps).
* The bank misses setup by 16.4 ps on `in_valid` into the input register's
  clock gate, which is clocked 175 ps before the registers that its port
  budget counts from. Loading that register on every clock instead moved
  the miss to the request inputs at -22.8 ps (run 44), and a smaller budget
  left the bank unroutable (runs 25 and the trial C1).
* The directory misses setup by 0.2 ps on an input port path.
* The project's own IR-drop split check misses in both partitions at an
  input activity of 0.5 (bank 1.90% and 2.03%, directory 2.86% and 2.51%,
  against 1%); sign-off's ir check passes on its own workload. At the top
  the own check reads 6.27% over the top's cells against 2%, and 11.2 to
  16.3% at the partitions, whose power it draws at one node each.
  The own clock check finds 99 bank port registers more than 15 ps from the
  stated insertion.
* The top's equivalence proof (`make equivalence-canterbury_ifr`) gave no
  answer after 845 s on run 43's netlist: 346 registers found no partner,
  and eqcheck asks for the reset to be named. Sign-off's own equivalence
  check of the top passes.
* The bank reaches the mutant bar exactly (26 of 30), and a trial of a
  changed bank RTL drew a set that it caught 24 of (run 44): single ECC
  columns of some lanes and ways survive (bank word 7 bit 40 and word 0 bit
  33, directory half 0 way 13 bit 9 and way 14 check bit 1, top bank 1 word
  5 bit 55). Four survivors cannot be seen at the ports, each with its
  reason in the sign-off run's notes. The bench takes 32 to 34 s of
  sign-off's 40 s, and 38.7 s was seen on a loaded machine.
* Known weaknesses of the project's checks: the equivalence check treats
  the RTL's x values (a read past the end of a core queue's entries, case
  defaults in the register file) as don't-care, and runs the top without
  its glitch and crossing rule; the scan flush has zero delay; the own IR
  check draws each partition's power at one node at the top; the ring pins
  use 69% of the M6 tracks on each side edge, and the router needed a
  second and a third run to clear via spacing faults at them (runs 41 and 42).
* The plan's 270,000 cells were an overestimate at synthesis (201,317); with
  scan, repair and hold buffers (13,265 in the bank's netlist, which the
  layout holds four times, 5,149 in the directory's and 8,622 in the top's,
  most of them on scan inputs) the layout holds 310,004.

## Using the repository

You need the machine's sign-off command, `signoff`, which is the project's
sign-off and is not part of this repository. The synthesis, layout,
simulation and equivalence tools are named, with their versions and the step
that each runs, in `tools/README.rst`. Verilator, OpenROAD, KLayout and Yosys are
used as installed, and `make model` needs Rumur (Debian package `rumur`).
A clean CI build (`.ci/run` in a fresh clone at commit 57b13fa) took about
40 minutes and passed, and the CI run of commit 57e2fa9, which also routed
both partitions and ran the netlist checks, passed in 2,200 s. CI now also
routes the top, which took about 45 minutes at eight threads here from its
floorplan to its GDS, and has not been timed since; it is over the 30
minutes that CI aims at.

| Command | What it does |
| --- | --- |
| `make -j4 ci` | The test command: lock check, bench, mutants and coverage at every level, the flow through placement and then routing as far as each level goes, early sign-off on every placed level, the floorplan and scan check, the netlist checks and the own checks' bad inputs (`.ci/run` calls it) |
| `make bench` | Builds the testbench once and runs its ten runs |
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
