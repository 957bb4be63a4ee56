# canterbury-ifr

canterbury-ifr is the multicast invalidate-and-fill receiver of one ring stop
in a 128-core server processor, built in ASAP7 at 1.5 GHz. It takes 640-bit
flits from both directions of the coherence ring, forwards those meant for
later stops in 4 cycles, orders the local ones, steers them through a 2x4
crossbar to four data banks and a 16-way sharer directory, sends invalidates
to the stop's four cores, and acknowledges every broadcast on the ack ring.
It is a top level (`canterbury_ifr`) with four bank partitions (`ifr_bank`)
and one directory partition (`ifr_dir`), 64 SRAM macros in all.

![Placed top level](doc/images/canterbury_ifr_place.png)

The picture is the placed top (run 28 of `runs/runs.csv`): the four banks in
the corners, the directory at the north, and the top's own logic in the
region between them, beside the 40 x 40 um keep-out. The ring port
registers stand along the region's west and east edges, and the channel
between the north and south banks holds no cells.

**Status: not signed off.** Both partitions are routed to GDS and have a
full sign-off report; the top is placed and has its clock tree, but does not
route. The figures below come from the runs that each row names; the layout
of record was built from commit 747494d's RTL (the bank's RTL is unchanged
since 6c2abb0), and the bench and sign-off figures from commit fd40fec.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Latency, ring input to ack output, uncontended | at most 14 cycles for every bank | 14 cycles for every bank, opcode and direction (table below) | bench `+test=latency` |
| Throughput, flits in different banks and halves | 2 flits per cycle | 2.00 flits per cycle | bench `+test=workload` |
| Bank cost of a partial update among fills | a read and a write | 6.03 cycles per four fills and an update | bench `+test=bank_rate` |
| `clk` setup at SS with 5% OCV and 20 ps uncertainty | 666 ps, slack not negative | routed bank -16.4 ps, routed directory -0.2 ps (sign-off); top placed -11.2 ps (run 32), -331.7 ps on global-route wires (run 29) | sign-off reports, `runs/runs.csv` |
| Hold at FF, 8 ps uncertainty | slack not negative | routed bank +3.4 ps, routed directory +6.2 ps (sign-off); top not routed | sign-off reports |
| `pclk` | 100 MHz, asynchronous | constrained; the crossings check passes at both partitions, and the top's reset entry is open (`signoff/pending`) | `doc/constraints.rst` |
| Modes | `func`, `shift` | both timed at SS, TT and FF in the partitions' sign-off runs; the top not timed after placement | sign-off reports |
| Port budgets | ring and ack 330 ps, core 270 ps, APB 4 ns | in the SDC of every level; partition budgets derived in `doc/constraints.rst`; early sign-off passes on every placed level (top run 32) | `constraints/`, `signoff run --early` |
| SLVT share | at most 35% of cells | 6.2% bank, 14.0% directory (routed), 8.8% top (placed), 7.9% for the whole block | `make check-slvt` |
| Starting utilization | 63% in both partitions | 62.7% bank, 63.0% directory | `make plan` |
| Top channels | at most 12 um | 10.8 um and 11.988 um | `make plan`, `make check` |
| Layers | partitions M1 to M5, top M1 to M7, M8 and M9 power | partitions routed on M2 to M5 | sign-off `routing` |
| Static IR drop | 3% per rail (top 2%, partitions 1%) | sign-off's ir check passes at 1% in both partitions; the project's own split check misses in both (1.9 to 3.7% at an input activity of 0.5); top not routed | sign-off reports, `signoff/pending` |
| Cells | about 270,000 | 201,317 synthesized; 298,682 in the routed partitions and the placed top, with scan, repair and hold buffers | `make check-slvt` |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | top 29 of 30 (17 of 20), bank 26 of 30 (19 of 20), directory 27 of 30 (16 of 20) | sign-off `mutants`, `--only lock,design,bench,mutants` on the bench of commit 75c70b7 |
| Coverage | 90% of lines and branches | top 99.76% and 99.25%, bank 100% and 100%, directory 100% and 99.32%, no exclusions | sign-off `coverage`, same bench |
| Sign-off | SIGNOFF PASS at every level | partitions SIGNOFF OPEN (slack on the pending list); top not routed | `signoff/pending` |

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
* The full-size RTL of every level (`LANES` = 8) and a ten-run bench that
  passes at every level, with mutants and coverage at their bars.
* The bank and the directory routed to GDS with no router violation, and
  their full sign-off runs: placement, structure, grid, design, crossings,
  equivalence, bench, electrical, macros, corners, coverage, routing, LVS,
  DRC, power, IR drop, clocks, SDC and exceptions pass.
* The netlist checks of every level's last netlist (`make verify`): scan
  flush through every chain, four-state reset with no unknown control
  output, and equivalence with the RTL; and the project's own checks
  (`make own-checks`) for the SLVT share, the latency table, clock arrival
  at port registers and the IR-drop split.

Open, each with its figure and cause in `signoff/pending` or `runs/`:

* The top does not route. The new floorplan took the first global route
  from 294,919 gcell edges of overflow to 160 tracks, but repair after it
  (7,725 buffers and 4,816 hold buffers) stops the route between the
  keep-out and the directory. Setup on global-route wires is -331.7 ps:
  the top's tree clocks the crossbar and ring registers up to 130 ps after
  its mean, long nets have weak drivers, and the ring input registers'
  clock gates are enabled straight from the ring valid pins
  (`runs/2026-12-21-canterbury_ifr-route.rst`). Flat timing, the top's
  sign-off and the reset crossing entry wait on it.
* The bank misses setup by 16.4 ps on `in_valid` into the input register's
  clock gate, which is clocked 175 ps before the registers that its port
  budget counts from; a smaller budget would close it, but the bank then
  did not route. Its routing margin at the channel mouths is small (runs 24
  to 26 and the trials C1, C2, Q1 to Q3).
* The directory misses setup by 0.2 ps on an input port path.
* The project's own IR-drop split check misses in both partitions at an
  input activity of 0.5 (sign-off's ir check passes on its own workload),
  and the own clock check finds 99 bank port registers more than 15 ps from
  the stated insertion.
* RTL freeze is not declared: the top's ring input registers and the bank's
  input register take their clock gate enables from ports, which an RTL
  change should remove.
* The bank reaches the mutant bar exactly (26 of 30). Single ECC columns
  of some lanes and ways survive (bank word 7 bit 40 and word 0 bit 33,
  directory half 0 way 13 bit 9 and way 14 check bit 1, top bank 1 word 5
  bit 55): every bit position is injected, but not in every lane and way,
  which would take about 3,300 injections. Four survivors cannot be seen
  at the ports, each with its reason in the sign-off run's notes. The bench
  takes 32 to 34 s of sign-off's 40 s, and 38.7 s was seen on a loaded
  machine.
* Known weaknesses of the project's checks: the equivalence check treats
  the RTL's x values (a read past the end of a core queue's entries, case
  defaults in the register file) as don't-care, and runs the top without
  its glitch and crossing rule; the scan flush has zero delay; the own IR
  check draws each partition's power at one node at the top.
* The plan's 270,000 cells were an overestimate at synthesis (201,317); with
  scan, repair and about 14,000 hold buffers in the partitions the layout
  holds 298,682 (routed partitions, placed top, fill and taps left out).

## Using the repository

You need the machine's sign-off command, `signoff`, which is the project's
sign-off and is not part of this repository. The synthesis, layout,
simulation and equivalence tools are named, with their versions and the step
that each runs, in `tools/README.rst`. Verilator, OpenROAD, KLayout and Yosys are
used as installed, and `make model` needs Rumur (Debian package `rumur`).
A clean CI build (`.ci/run` in a fresh clone at commit 57b13fa) took about
40 minutes and passed; CI now also routes both partitions and runs the
netlist checks, and has not been timed from a clean clone since.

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
