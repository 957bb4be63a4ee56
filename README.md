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

The picture is the routed top (run 74 of `runs/runs.csv`, drawn by
`flow/scripts/image.tcl` in `make final-canterbury_ifr`): the four banks in
the corners, the directory at the north, and the top's own logic in the
region between them, beside the 40 x 40 um keep-out, with fill in the free
rows. The ring and ack pins lie on the side edges below the keep-out, the
ring port registers stand along the region's west and east edges, the
core ports' buffers in eight rows between the directory and the north edge, each
crossbar register toward a partition is fenced on the side of that
partition's pins, and the channel between the north and south banks holds
no cells.

**Status: the partitions are signed off, the top is not.** The figures
below come from run 74 unless they name another run: a clean build of
commit 8151fa4, the partitions on four layout threads and the top on eight,
as commit 47b05bc pins them; no flow file has changed since. The bank and the directory read SIGNOFF PASS
in whole sign-off runs in both modes (`runs/signoff/`). The top's whole
sign-off run (`runs/signoff/canterbury_ifr.txt`) reads SIGNOFF FAIL: 27
checks pass, drc, lvs, mutants and crossings among them; setup meets at
every corner in both modes (+5.5 ps at SS); hold misses on 5 ends (-3.9 ps
at SS on a ring input, -4.2 ps at FF on a ring entry's scan input); 15
pins exceed the slew limit at SS; and the VDD drop reads 2.106% against
2%. Each is on the pending list with its cause
(`runs/2026-12-23-port-strip.rst`). Its figures are recorded in
`runs/signoff.csv`.
The RTL is frozen at 94ab875.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Latency, ring input to ack output, uncontended | at most 14 cycles for every bank | 14 cycles for every bank, opcode and direction (table below) | bench `+test=latency` |
| Throughput, flits in different banks and halves | 2 flits per cycle | 2.00 flits per cycle | bench `+test=workload` |
| Bank cost of a partial update among fills | a read and a write | 6.03 cycles per four fills and an update | bench `+test=bank_rate` |
| `clk` setup at SS with 5% OCV and 20 ps uncertainty | 666 ps, slack not negative | routed bank +2.3 ps, routed directory +4.9 ps, routed top +5.5 ps in sign-off at SS in both modes (run 74); flat timing -20.7 ps on run 66, not rerun on run 74 | sign-off reports, `runs/flat_timing.txt` |
| Hold at FF, 8 ps uncertainty | slack not negative | routed bank +4.5 ps, routed directory +5.2 ps; routed top -4.2 ps at FF on 4 ends and -3.9 ps at SS on 1 (sign-off, run 74, both modes, ring inputs and a ring entry's scan input); flat timing on run 66 -11.4 ps at FF, not rerun | sign-off reports, `runs/flat_timing.txt` |
| `pclk` | 100 MHz, asynchronous | constrained; the crossings check passes at every level, the top's reset synchronizer bypass included | `doc/constraints.rst`, sign-off `crossings` |
| Modes | `func`, `shift` | both timed at SS, TT and FF in every level's sign-off run, and at SS and FF in flat timing | sign-off reports, `make flat` |
| Port budgets | ring and ack 330 ps, core 270 ps, APB 4 ns | in the SDC of every level; partition budgets derived in `doc/constraints.rst`; sign-off's sdc check passes at every level | `constraints/`, sign-off `sdc` |
| SLVT share | at most 35% of cells | 8.0% bank, 11.1% directory, 15.9% top, 10.4% for the whole block (run 74) | `make check-slvt` |
| Starting utilization | 63% in both partitions | 62.7% bank, 63.0% directory | `make plan` |
| Top channels | at most 12 um | 10.8 um and 11.988 um | `make plan`, `make check` |
| Layers | partitions M1 to M5, top M1 to M7, M8 and M9 power | partitions routed on M2 to M5, the top on M2 to M7 | sign-off `routing` |
| Static IR drop | 3% per rail (top 2%, partitions 1%) | sign-off's ir check passes at 1% in both partitions and misses at the top on VDD, 2.106% (VSS passes, run 74), at a cell in the rows between the keep-out and the directory (1.94% and 1.82% on run 66); the project's own split check, at an input activity of 0.5, missed on run 66 (bank 3.10%, directory 2.86%, top 6.43% over its own cells) and was not rerun | sign-off reports, `signoff/pending` |
| Cells | about 270,000 | 201,374 synthesized; 306,184 in the routed layout of every level, with scan, repair and hold buffers (fill and taps left out, run 74) | `make check-slvt` |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | top 29 of 30 (17 of 20), bank 26 of 30 (19 of 20), directory 27 of 30 (16 of 20) | sign-off `mutants` on the frozen RTL |
| Coverage | 90% of lines and branches | top 99.76% and 99.25%, bank 100% and 100%, directory 100% and 99.32%, no exclusions | sign-off `coverage` |
| Sign-off | SIGNOFF PASS at every level | bank and directory SIGNOFF PASS; top SIGNOFF FAIL (ir failed, slack and electrical open, run 74), see the status above | `signoff/pending`, `runs/signoff/` |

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

The routed bank (run 62): eight data macros in one row of four slice pairs,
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
* Every level routed to GDS with no router violation (run 74,
  `runs/2026-12-23-port-strip.rst`).
* The bank and the directory: SIGNOFF PASS, every check in both modes, on
  run 74's clean build (`runs/signoff/ifr_bank.txt`,
  `runs/signoff/ifr_dir.txt`).
* At the top, on run 74: lock, size, structure, design, bench, equiv,
  placement, crossings, coverage, rtl, gatesim, lvs, parasitics, corners,
  power, grid, mutants, drc, exceptions, clocks, constrained, sdc, macros,
  routing, levels, goals and faults pass in the whole run
  (`runs/signoff/canterbury_ifr.txt`). Setup meets at every corner in both
  modes (+5.5 ps at SS), and every core port has its buffer in the rows
  between the directory and the north edge.
* The netlist checks (`make verify`) on run 66's netlists: the scan flush
  through every chain, the four-state reset and the equivalence proof pass
  at every level (9 checks). The bank's proof ran out of disk space in the
  first run and passed when run again alone.
* The project's own checks on run 74: SLVT share passes at every level
  (15.9% at the top), and the latency table (14 cycles for every bank,
  opcode and direction) passes.

Open, each with its figure and cause in `signoff/pending` or `runs/`:

* The top misses hold in sign-off on 5 ends (run 74): `ring_w_in_flit[543]`
  by 3.9 ps at SS and TT, an input whose only cell is an SLVT buffer, and
  four ring entries' scan inputs at FF, by 4.2 ps and 6.0 ps in all. Two
  repairs tried on run 74's ECO (runs 76 and 77) left more and were not
  kept.
* The top's electrical check finds 15 pins over the 320 ps slew limit at
  SS and 4 at TT and FF (483 ps the worst): loads of the ECO's slew buffers
  in the four rows between the keep-out and the directory, whose short
  nets the router took 218 to 273 um round over the directory, and first
  cells of ring input nets that cross a bank from the east edge behind the
  specification's BUFx4 drive.
* The top's static drop on VDD is 2.106% against 2% (run 74), at a cell in
  those same rows, which moving the directory 2.16 um south for the core
  ports' buffers narrowed from 6.78 to 4.32 um; run 66 read 1.94%.
* Flat timing on run 66 (`runs/flat_timing.txt`) reads setup -20.7 ps at SS
  on a directory core output and hold -11.4 ps at FF and -16.2 ps at SS on
  ring and ack inputs, where sign-off with the partitions' views meets hold.
  The difference was not traced.
* Own checks: clock arrival at the port registers misses at every level on
  run 74 (bank: 56 of 1,880 beyond 15 ps at SS; directory: 7 of 526, by
  up to 17.5 ps; top: 23 misses, up to +65.8 ps from a bank's registers);
  the own drop split, at an input activity of 0.5, missed in every level
  on run 66 (bank 3.10%, directory 2.86%, top 6.43% over its own cells)
  and was not rerun on run 74.
* Known weaknesses: the bank meets setup by 2.3 ps and hold by 4.5 ps, and
  reaches the mutant bar exactly (26 of 30); survivors are single ECC
  columns and four mutants that the ports cannot see, each with its reason
  in the sign-off run's notes. The ECO times edge-pin inputs 45 ps over
  budget because sign-off's drive cell delay on those wires reads 30 to
  39 ps more than the flow's. The top's equivalence proof takes copies of
  a clock gate to power up alike. The ring pins use 69% of the M6 tracks on
  each side edge. The top's results move by ten to twenty picoseconds with
  small changes of its inputs (runs 61 to 77), so a single run's setup
  figure is not a margin. Flat timing, the netlist checks and the own
  checks were last run on run 66, not on run 74. The bench takes 28 to 34 s of sign-off's 40 s.
* The plan's 270,000 cells were an overestimate at synthesis (201,374);
  with scan, repair and hold buffers the layout holds 306,184 (run 74).

## Using the repository

You need the machine's sign-off command, `signoff`, which is the project's
sign-off and is not part of this repository. The synthesis, layout,
simulation and equivalence tools are named, with their versions and the step
that each runs, in `tools/README.rst`. Verilator, OpenROAD, KLayout and Yosys are
used as installed, and `make model` needs Rumur (Debian package `rumur`).
CI builds and routes every level and runs the netlist checks: its run of
commit 1a56440 passed in 3,399 s, which is over the 30 minutes that CI aims
at. A clean CI build of commit 1d07287 here stopped after 37 minutes: it
placed the top differently from run 50 on the same inputs, and the top's
detailed route kept three cut spacing faults at the west edge's ring pins.
Commit 7cd5871 routes the nets at such markers afresh, and CI then passed
on commit 56a2be0 in 1,806 s. CI then passed on commit d163300 in
1,696 s, and has not been run on the commits after it. A clean build of every level took about 50 minutes here (run 74): 16 for
the two partitions side by side on four layout threads each, then 35 for
the top on eight. The Makefile pins those counts, since the router's
results depend on them. The top's whole sign-off run took 2.9 hours at six
jobs beside other runs, most of it in ir, drc and the timing audits.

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
