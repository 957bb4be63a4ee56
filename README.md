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

The picture is the routed top (run 60 of `runs/runs.csv`, drawn by
`flow/scripts/image.tcl` in `make final-canterbury_ifr`): the four banks in
the corners, the directory at the north, and the top's own logic in the
region between them, beside the 40 x 40 um keep-out, with fill in the free
rows. The ring and ack pins lie on the side edges below the keep-out, the
ring port registers stand along the region's west and east edges, each
crossbar register toward a partition is fenced on the side of that
partition's pins, and the channel between the north and south banks holds
no cells.

**Status: the partitions are signed off, the top is not.** The figures
below come from commit ea322ad (run 60) unless they name another run. The
bank and the directory are as in runs 50 and 52, and their whole sign-off
runs read SIGNOFF PASS in both modes (`runs/signoff/`). The top now clocks
the order unit's issue index registers 50 ps early, its partitions'
abstracts keep their supply pins on M5 alone, and its ECO also repairs
setup by sizing and trims hold buffers again after its first reroute,
which took the flow's own setup after the ECO from -123.8 ps (run 52) to
-14.6 ps (`runs/2026-12-22-closure.rst`). The top's whole sign-off run on
run 60 (`runs/signoff/canterbury_ifr.txt`) reads
SIGNOFF OPEN: 26 checks pass, and slack (setup -38.9 ps at SS on 134 ring
input ends, -0.1 ps of minimum period at the banks' clock pins), electrical
(8 slews over 320 ps, 198 directory core ports without a buffer), ir
(10.89% and 11.05%) and drc (M4.S.2, a 'tool:' row) are open on the
pending list. Hold meets (+5.4 ps). Its figures are recorded in
`runs/signoff.csv`.
The RTL is frozen at 94ab875.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Latency, ring input to ack output, uncontended | at most 14 cycles for every bank | 14 cycles for every bank, opcode and direction (table below) | bench `+test=latency` |
| Throughput, flits in different banks and halves | 2 flits per cycle | 2.00 flits per cycle | bench `+test=workload` |
| Bank cost of a partial update among fills | a read and a write | 6.03 cycles per four fills and an update | bench `+test=bank_rate` |
| `clk` setup at SS with 5% OCV and 20 ps uncertainty | 666 ps, slack not negative | routed bank +0.5 ps, routed directory +2.4 ps, routed top -38.9 ps on 134 ends, ring inputs on the east edge (sign-off, run 60; -42.1 ps on run 59); flat timing across the hierarchy -23.7 ps on the same ports (run 60) | sign-off reports, `runs/flat_timing.txt` |
| Hold at FF, 8 ps uncertainty | slack not negative | routed bank +4.4 ps, routed directory +6.4 ps, routed top +5.4 ps in both modes (sign-off, run 60); flat timing +3.9 ps at FF and +10.0 ps at SS in both modes (run 60) | sign-off reports, `runs/flat_timing.txt` |
| `pclk` | 100 MHz, asynchronous | constrained; the crossings check passes at every level, the top's reset synchronizer bypass included | `doc/constraints.rst`, sign-off `crossings` |
| Modes | `func`, `shift` | both timed at SS, TT and FF in every level's sign-off run, and at SS and FF in flat timing | sign-off reports, `make flat` |
| Port budgets | ring and ack 330 ps, core 270 ps, APB 4 ns | in the SDC of every level; partition budgets derived in `doc/constraints.rst`; sign-off's sdc check passes at every level | `constraints/`, sign-off `sdc` |
| SLVT share | at most 35% of cells | 7.9% bank, 14.0% directory, 14.9% top, 10.5% for the whole block (run 60) | `make check-slvt` |
| Starting utilization | 63% in both partitions | 62.7% bank, 63.0% directory | `make plan` |
| Top channels | at most 12 um | 10.8 um and 11.988 um | `make plan`, `make check` |
| Layers | partitions M1 to M5, top M1 to M7, M8 and M9 power | partitions routed on M2 to M5, the top on M2 to M7 | sign-off `routing` |
| Static IR drop | 3% per rail (top 2%, partitions 1%) | sign-off's ir check passes at 1% in both partitions and fails at the top, 10.89% on VDD and 11.05% on VSS at the banks, with each partition drawing its own run's power (626 mW in all, run 60); the project's own split check misses (bank 1.92% VDD and 2.19% VSS, directory 2.86% and 2.51% at an input activity of 0.5; top 7.66% and 6.49% over its own cells and 10.9 to 15.8% at the partitions) | sign-off reports, `signoff/pending` |
| Cells | about 270,000 | 201,374 synthesized; 304,772 in the routed layout of every level, with scan, repair and hold buffers (fill and taps left out, run 60) | `make check-slvt` |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | top 29 of 30 (17 of 20), bank 26 of 30 (19 of 20), directory 27 of 30 (16 of 20) | sign-off `mutants` on the frozen RTL |
| Coverage | 90% of lines and branches | top 99.76% and 99.25%, bank 100% and 100%, directory 100% and 99.32%, no exclusions | sign-off `coverage` |
| Sign-off | SIGNOFF PASS at every level | bank and directory SIGNOFF PASS; top SIGNOFF OPEN (slack, electrical, ir and drc open, run 60), see the status above | `signoff/pending`, `runs/signoff/` |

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

The routed bank (run 50): eight data macros in one row of four slice pairs,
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
* Every level routed to GDS with no router violation (run 60,
  `runs/2026-12-22-closure.rst`).
* The bank and the directory: SIGNOFF PASS, every check in both modes
  (`runs/signoff/ifr_bank.txt`, `runs/signoff/ifr_dir.txt`).
* At the top, on run 60: lock, size, structure, design, bench, equiv,
  placement, crossings, coverage, rtl, gatesim, grid, lvs, mutants,
  parasitics, corners, macros, exceptions, clocks, constrained, sdc, power,
  routing, levels and goals pass in the whole run
  (`runs/signoff/canterbury_ifr.txt`). Hold meets in both modes.
* Flat timing across the hierarchy at SS and FF in both modes, every
  partition copy read with its own parasitics (`make flat`,
  `runs/flat_timing.txt`, run 60): hold meets everywhere.
* The netlist checks (`make verify`) on run 60's netlists: the scan flush
  through every chain, the four-state reset and the equivalence proof pass
  at every level (9 checks). The top's proof folds the clock tree's copies
  of clock gates into their originals and proves the fold in a second job.
* The project's own checks on run 60 (`make own-checks`): SLVT share, the
  latency table, clock arrival at the directory's port registers and at
  the top's registers that face the partitions pass.

Open, each with its figure and cause in `signoff/pending` or `runs/`:

* The top misses setup by 38.9 ps at SS in sign-off (134 ends, -1.28 ns in
  all, run 60) on ring inputs at the east edge, whose wires run from the
  edge pins across a bank on M6 to the first cell in the top's region; flat
  timing reads -23.7 ps on the same ports. Hold buffers that the flow's hold
  repair put on these inputs cost up to 120 ps at SS (run 59); the ECO now
  takes them off again after its first reroute where hold keeps room (15
  buffers, run 60), and some remain. The order-to-crossbar paths that led
  until run 52 (-107.0 ps in sign-off) no longer lead. The banks' clock pins
  also show -0.1 ps of minimum period, which the bank's timing view takes
  from the flow's own timing of the bank (-0.1 ps, where sign-off reads
  +0.5 ps).
* The top's static IR drop is 10.89% on VDD and 11.05% on VSS at the
  banks' nodes against 2%, with each partition drawing its own run's power.
  The partitions' abstracts now keep their supply pins on M5 alone, since
  their M1 and M2 rails carried each partition's current in the layout
  tool's own analysis (62.5 mV at a 100 mW bank, 8.9 mV without them), but
  sign-off's figure did not move and its cause was not found. The own
  split check also misses in the partitions (bank 1.92% and 2.19%,
  directory 2.86% and 2.51%, against 1%) and over the top's own cells
  (7.66% and 6.49% against 2%, worst beside the keep-out, which no grid
  below M7 may enter).
* The top's electrical check finds 8 pins over the 320 ps slew limit at
  SS, the first cells of ring input nets that cross a bank, and 198 ports
  with no buffer before logic: the directory's core ports, which run
  straight to the top's north pins. The directory stands on the die's
  north edge and buffers them itself. A trial with four rows above the
  directory (run 55) buffered them and met hold, but missed setup by 131
  to 158 ps and was not kept.
* The top's drc check fails M4.S.2 on 8 markers between signal wires at
  the pins of SRAMs inside banks 0 and 1 and the vias of those SRAMs'
  supply pins. The bank's own drc check takes such markers as the SRAM
  abstract's own, and the top's counts them, so the row's reason starts
  with 'tool:', and `make check-drc-pins` stands in.
* Own clock check: at SS 56 of the bank's 1,880 port registers lie more
  than 15 ps from its stated insertion (within a 28.6 ps spread).
* Known weaknesses: the bank meets setup by 0.5 ps and hold by 4.4 ps, and
  reaches the mutant bar exactly (26 of 30); survivors are single ECC
  columns and four mutants that the ports cannot see, each with its reason
  in the sign-off run's notes. The top's equivalence proof takes copies of
  a clock gate to power up alike. The top's flow reads hold -2.8 ps at FF
  on `core2_ready` through the directory's timing view, where sign-off and
  flat timing meet. The ring pins use 69% of the M6 tracks on each side
  edge. The top's results move by tens of picoseconds with small changes
  of its inputs (runs 54 to 60 read -14.6 to -116.0 ps after the ECO), so a
  single run's setup figure is not a margin. The bench takes 28 to 34 s of
  sign-off's 40 s.
* The plan's 270,000 cells were an overestimate at synthesis (201,374);
  with scan, repair and hold buffers the layout holds 304,772.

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
on commit 56a2be0 in 1,806 s. CI has not been run on the commits after it. The top takes under 30 minutes at eight threads from its floorplan to
its GDS (run 50), and a whole sign-off run of the top about two hours at eight jobs, most of it in drc and the timing audits.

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
