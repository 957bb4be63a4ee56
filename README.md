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

The picture is the placed top (run 13 of `runs/runs.csv`): the four banks in
the corners, the directory at the north, and the top's own logic in the
region between them, beside the 40 x 40 um keep-out.

**Status: not signed off.** The design is placed at full size at every level
and the directory partition is routed to GDS; the bank and the top are not
routed yet. The bench figures below were measured at commit 6c2abb0, the
last RTL change; the layout figures come from the runs that each row names,
which were made from the RTL just before that commit's one-line change to
the top's index queue.

## Targets and results

| Target | Specification | Result | Source |
| --- | --- | --- | --- |
| Latency, ring input to ack output, uncontended | at most 14 cycles for every bank | 14 cycles for every bank, opcode and direction (table below) | bench `+test=latency` |
| Throughput, flits in different banks and halves | 2 flits per cycle | 2.00 flits per cycle | bench `+test=workload` |
| Bank cost of a partial update among fills | a read and a write | 6.03 cycles per four fills and an update | bench `+test=bank_rate` |
| `clk` setup at SS with 5% OCV and 20 ps uncertainty | 666 ps, slack not negative | placed: bank -1.4 ps (run 16), directory -39.9 ps (run 14's placement), top -42.3 ps (run 23, a clean CI build; -8.5 ps in run 19); routed: directory -68.3 ps (run 21) | `runs/runs.csv` |
| Hold at FF, 8 ps uncertainty | slack not negative | routed directory +1.7 ps (run 21); bank and top not routed | `runs/runs.csv` |
| `pclk` | 100 MHz, asynchronous | constrained; the clk and pclk crossings passed the sign-off crossing check on an early top netlist, and the reset entry is open (`signoff/pending`) | `doc/constraints.rst` |
| Modes | `func`, `shift` | SDC for both at every level; only `func` has been timed | `constraints/` |
| Port budgets | ring and ack 330 ps, core 270 ps, APB 4 ns | in the SDC of every level; early sign-off passes its sdc, constrained and exceptions checks and the tap rule on every placed level (clean CI build at commit 57b13fa) | `signoff run --early` |
| SLVT share | at most 35% of cells | 11.5% bank, 11.8% directory, 11.2% top, placed | `runs/cells.txt` |
| Starting utilization | 63% in both partitions | 62.7% bank, 62.9% directory | `make plan` |
| Top channels | at most 12 um | 10.8 um and 11.988 um | `make plan`, `make check` |
| Layers | partitions M1 to M5, top M1 to M7, M8 and M9 power | set in the flow; the routed directory stays on M1 to M5 | `flow/`, `scripts/check_targets.py` |
| Static IR drop | 3% per rail (top 2%, partitions 1%) | not run | |
| Cells | about 270,000 placed | 201,046 synthesized, about 253,000 placed | `runs/cells.txt` |
| Mutants | 26 of 30 caught, 14 of 20 in control logic | top 22 of 30, bank 20 of 30, directory 24 of 30; control logic passes at every level | `signoff/pending` |
| Coverage | 90% of lines and branches | passes at the top (`signoff run --only coverage` at commit 8277ce3, before the last one-line RTL change); not yet in CI | |
| Sign-off | SIGNOFF PASS at every level | not run in full; CI runs the lock, design, bench and mutant checks at every level | `signoff/pending` |

Uncontended latency from the testbench (`+test=latency`), in cycles from the
flit on the ring input pins to the stop's bit on the ack output pins:

| Bank | Fill | Update | Invalidate | Reserved opcode |
| --- | --- | --- | --- | --- |
| 0 | 14 | 14 | 14 | 14 |
| 1 | 14 | 14 | 14 | 14 |
| 2 | 14 | 14 | 14 | 14 |
| 3 | 14 | 14 | 14 | 14 |

Each entry holds for both ring directions.

## What is closed and what is open

Closed:

* The specification (`doc/specification.rst`), the interface
  (`doc/interface.rst`), the microarchitecture and the constraints pages, and
  the review table (`doc/design_review.rst`) with every finding covered by a
  test, a run or an open item.
* Two protocol models (`make model`) with fourteen broken variants, each
  failing on its own counterexample.
* The full-size RTL of every level (`LANES` = 8), and a testbench of ten runs
  that passes at every level in the sign-off command's bench check and in the
  four-state simulator.
* Synthesis, scan, floorplan, power grid and placement of every level, with
  the floorplan and scan targets held by `make check` and
  `scripts/check_targets.py`.
* The directory partition routed to GDS with no router violation.

Open, each with its figure and cause in `signoff/pending` or `runs/`:

* The bank does not route: its two-high macro columns leave a 20 um band for
  every horizontal wire on M1 to M5. Six floorplans were tried; the best
  still overflows by 11,536 gcell edges at global route
  (`runs/2026-12-21-ifr_bank-floorplan-trials.rst`). This goes back to the
  design review (finding B6).
* The top does not route: the ring port registers and the banks' pins crowd
  the 10.8 um middle channel, which overflowed by 294,919 gcell edges
  (`runs/2026-12-21-canterbury_ifr-route.rst`).
* Timing: the directory misses setup by 68.3 ps after routing, on the core
  ready inputs; the top's clock tree left -96.9 ps. Hold is closed only in
  the directory.
* Not run yet: the whole sign-off at any level, the `shift` mode, flat
  timing with extracted parasitics, partition views from routed banks, IR
  drop, DRC and LVS, equivalence, the scan shift simulation and the
  four-state check of control outputs after reset as a project script.
* Mutants: the bench catches 22, 20 and 24 of 30 at the top, the bank and
  the directory, against a bar of 26. The survivors sit mostly in per-set
  state of sets that the bench's address pool never touches and in ECC
  lanes and ways that no injection reaches; a sweep over every set and
  injections over every lane and way are the next tests.
* The mutant check reads the RTL through a Verilog writer whose output its
  simulator got wrong for an indexed part-select on the left of an
  assignment, so one line of the top's index queue was rewritten in an
  equivalent form (proved on 47 of 47 points) before any mutant could be
  drawn.
* The plan's 270,000 cells were an overestimate at synthesis (201,046); the
  placed count, with scan, buffers and repair, is about 253,000.

## Using the repository

You need the machine's sign-off command, `signoff`, which is the project's
sign-off and is not part of this repository. The synthesis, layout,
simulation and equivalence tools are named, with their versions and the step
that each runs, in `tools/README.rst`. Verilator, OpenROAD, KLayout and Yosys are
used as installed, and `make model` needs Rumur (Debian package `rumur`).
A clean CI build (`.ci/run` in a fresh clone at commit 57b13fa) took about
40 minutes and passed.

| Command | What it does |
| --- | --- |
| `make -j4 ci` | The test command: lock check, bench and mutants at every level, the flow through placement and then routing as far as each level goes, early sign-off on every placed level, and the floorplan and scan check (`.ci/run` calls it) |
| `make bench` | Builds the testbench once and runs its ten runs |
| `make model` | Runs the two protocol models and their broken variants (outside CI) |
| `make place` | Synthesis, scan, floorplan, power grid and placement of every level |
| `make route` | Clock tree, routing, ECO and GDS of every level |
| `make signoff` | Rebuilds every level to GDS and runs the sign-off command and the project's own checks |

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
