Timing constraints
==================

canterbury-ifr is closed at three levels: the top ``canterbury_ifr``, the
bank partition ``ifr_bank`` (placed four times) and the directory partition
``ifr_dir``. Each level has one SDC file for each sign-off mode in
``constraints/``, named ``LEVEL.MODE.sdc``. Times are in picoseconds and
capacitances in femtofarads, the units of the ASAP7 libraries. The sign-off
configurations that read these files are ``signoff/LEVEL.toml``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Levels
     - ``func`` period
     - ``shift`` period
     - Uncertainty (setup, hold)
   * - ``clk``
     - ``clk``
     - all
     - 666 ps
     - 10 ns
     - 20 ps, 8 ps
   * - ``pclk``
     - ``pclk``
     - top
     - 10 ns
     - 10 ns
     - 20 ps, 8 ps

The two clocks are asynchronous, so no path between them is timed as a
single-cycle path (see Exceptions). Before the clock tree is built the
clocks are ideal. Once your flow sets ``::clock_tree_built`` to 1 and sources
the file again, every clock is propagated and the port budgets are measured
from the built tree (see Port budgets).

On-chip variation is modelled by derates of 5% early and late on every cell
and net delay. The SRAM macros have a typical timing view alone, so the
partition files put a 10% derate, early and late, on ``fakeram_256x128`` and
``fakeram_256x64`` at every corner. This is why the bank registers the macro
output before tag compare and ECC correction: the 218 ps access becomes
240 ps late.

Modes
-----

``func`` is the main mode. ``scan_en`` and ``test_mode`` are held at 0 by case
analysis, so the scan muxes select the functional data, the clock gates obey
their enables and the reset pins reach the logic only through their
synchronizers.

``shift`` moves data along the scan chains. Both clocks run at 10 ns,
``scan_en`` and ``test_mode`` are held at 1, every clock gate passes its
clock, and the reset pins bypass their synchronizers, so they are timed as
ordinary inputs. The partitions have no ``test_mode`` port, and only
``scan_en`` is held there.

Synthesis and layout follow the ``func`` files. Sign-off times both modes at
the SS, TT and FF corners.

Port budgets
------------

A port budget is the part of the clock period that lies outside the level.
Every budget counts from the mean clock arrival at the level's registers:
each file sources ``/opt/signoff/sdc.tcl``, the SDC procedures of the sign-off command, and gives
every input and output delay the clock and reference pin that
``at_mean_arrival`` returns. Before the tree is built that is the bare clock.
Every minimum delay but one is 0, so each level closes hold with no credit
from the wire outside it. The directory's ``core_ready`` inputs have a
minimum input delay of 15 ps. Each ready pin is reached through the top's
port buffer in the rows above the directory, which gives those 15 ps of
hold, so the directory adds no hold buffers on inputs whose setup is tight
(see Partitions).

Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output drives
5 fF. In the partition files the drivers are left out while
``::abstract_views`` is 1, because ``write_timing_model`` would count them
into every arc of the partition's timing view.

Top level
~~~~~~~~~

The top-level budgets are the specification's.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` input and output delay
     - ``shift``
   * - ``ring_*``, ``ack_*``
     - ``clk``
     - 330 ps
     - 4 ns
   * - ``core*``
     - ``clk``
     - 270 ps
     - 4 ns
   * - ``apb_*``
     - ``pclk``
     - 4 ns
     - 4 ns
   * - ``stop_id``, ``scan_en``, ``test_mode``
     - ``clk``
     - 330 ps
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - clock of the chain
     - 330 ps
     - 4 ns
   * - ``rst_n``
     - ``clk``
     - 330 ps
     - 4 ns
   * - ``preset_n``
     - ``pclk``
     - 330 ps
     - 4 ns

The scan chains are kept within one clock domain, so each scan port takes
the clock of the chain behind it. The files find it by query: a ``scan_in``
bit whose fan-out reaches a ``pclk`` register, or a ``scan_out`` bit whose
fan-in starts at one, is constrained on ``pclk``. Every other scan bit is on
``clk``. Before the chains are stitched every scan bit is on ``clk``.

The reset pins are asynchronous in function and reach only the first stage
of their synchronizers. They still take the budget of a port on the clock of
their synchronizer in both modes, because the tester drives them against the
clocks in shift, and the flow, which reads the functional constraints alone,
then repairs their hold (-50.3 ps on ``rst_n`` in shift on run 43, when the
functional file cut their hold).

Partitions
~~~~~~~~~~

Every partition input comes from a top register one cycle upstream, and
every partition output goes to a top register one cycle downstream (the
crossbar registers of cycle 4 feed the partition input registers of cycle 5,
and the completion of cycle 10 is joined in the ack tracker in cycle 11). No
partition path goes from an input port to an output port without a register,
because two budgets of 400 ps do not fit in one cycle. Each boundary path
therefore has one period, less the setup uncertainty, to share:

.. math::

   d_{top} + d_{partition} \le 666 - 20 = 646\ \mathrm{ps}

The share of the top is the partition's port delay. It is sized from the
worst boundary path of the floorplan and the delays of the SS libraries, and
the partition keeps the rest.

The delays come from the budget run, ``sta -no_init -exit
constraints/budget_delays.tcl``, which times a scan flop, two ``BUFx4``
repeaters each loaded with 100 um of M4 and a capturing scan flop at SS with
the platform's wire figures:

.. list-table::
   :header-rows: 1

   * - Item
     - Delay at SS
   * - ``SDFHx1`` clock to ``QN``
     - 55 ps
   * - ``BUFx4`` driving 100 um of M4 (19.4 fF)
     - 65 ps
   * - Distributed RC of 100 um of M4 (2030 ohm, 18.9 fF)
     - 15 ps
   * - Repeated wire, per 100 um
     - 80 ps
   * - ``SDFHx1`` setup
     - 38 ps

The floorplan puts the bank ports on the edge of each bank that faces the
directory or the top region, and the crossbar in the top region south of the
directory. The longest Manhattan route from a crossbar register to a north
bank's request pins runs up the 12 um channel beside the directory, about
320 um. The top's share of an input is then:

.. list-table::
   :header-rows: 1

   * - Part of the top's share
     - ps
   * - Clock to output of the crossbar register
     - 55
   * - 320 um of repeated wire
     - 254
   * - 5% late derate on both
     - 15
   * - Residual skew between top and partition registers after balancing
     - 30
   * - Margin for detours around macros and the keep-out
     - 46
   * - Input delay of the partition
     - 400

The partition then has 246 ps for its port buffer, the wire to its input
register and the register's setup, about 100 ps with derates. The remainder
covers a clock gate enable, whose gate is clocked earlier than the registers
below it.

An output crosses the same wire the other way. The top's share is the
320 um of wire (254 ps), the completion join in the ack tracker (about two
gates, 40 ps) and setup (38 ps), which is 349 ps with derates and 379 ps with
the skew allowance. The output delay is therefore also 400 ps, and the
partition keeps 246 ps for clock to output and its port buffer, about
110 ps.

Four groups differ from this:

* ``rst_n`` comes from the second register of the top's reset pipeline,
  which is placed beside the partition's pin. Clock to output and at most
  50 um of wire take about 105 ps with derates, and 135 ps with the skew
  allowance, so the input delay is 200 ps. The partition keeps 446 ps to fan
  the reset out to its registers, which is the tightest partition path of
  the reset tree.
* ``in_valid`` of a bank enables the clock gate of the bank's input
  register, which the bank's tree clocks some 160 ps ahead of the registers
  below it, so the 246 ps left by a 400 ps budget held only about 90 ps for
  the port buffer, the wire and the gate's setup (-16.4 ps on run 26). It
  comes from the crossbar's valid register for that bank, whose only load is
  that pin, so the register is placed beside it like the reset's. Clock to
  output and up to 100 um of wire take about 150 ps with derates, and
  180 ps with the skew allowance, so ``in_valid`` has an input delay of
  300 ps and the bank keeps 346 ps.
* The directory's core ports reach the top's north pins through the top's
  port buffers in the rows above the directory, a few microns away. The
  outputs have 320 ps, 50 ps over the specification's 270 ps for the buffer
  and the skew allowance, and the directory keeps 326 ps. The ready inputs
  have 360 ps and the 15 ps hold budget given under Port budgets, and the
  directory keeps 286 ps. The top's tree clocks the directory ahead of the
  top's registers for the paths from its outputs into the trackers, and the
  top's clock paths to the reference register and to the directory's pin
  together take some 40 ps of derate at SS. With 320 ps, ``core3_ready``
  missed setup by 14.6 ps at the top with 58.9 ps of hold to spare
  (run 66).
* In ``shift`` every partition port has 5 ns: the top's 4 ns outside the die
  and up to 1 ns of the top's own wiring.

.. list-table:: ``ifr_bank`` port budgets
   :header-rows: 1

   * - Ports
     - Dir
     - ``func``
     - ``shift``
   * - ``in_op``, ``in_set``, ``in_tag``, ``in_data``, ``in_mask``,
       ``in_id``
     - in
     - 400 ps
     - 5 ns
   * - ``in_valid``
     - in
     - 300 ps
     - 5 ns
   * - ``inj_arm``, ``inj_kind``, ``inj_double``, ``inj_bit0``,
       ``inj_bit1``, ``inj_word``
     - in
     - 400 ps
     - 5 ns
   * - ``in_credit``, ``done_valid``, ``done_id``, ``dbg_valid``,
       ``dbg_data``, ``dbg_status``
     - out
     - 400 ps
     - 5 ns
   * - ``count_ce``, ``count_ue``, ``count_tag``, ``inj_done``
     - out
     - 400 ps
     - 5 ns
   * - ``rst_n``
     - in
     - 200 ps
     - 5 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 400 ps
     - 5 ns

.. list-table:: ``ifr_dir`` port budgets
   :header-rows: 1

   * - Ports
     - Dir
     - ``func``
     - ``shift``
   * - ``h0_*`` and ``h1_*`` requests (``valid``, ``op``, ``set``, ``tag``,
       ``local``, ``core``, ``id``)
     - in
     - 400 ps
     - 5 ns
   * - ``h0_credit``, ``h0_done_valid``, ``h0_done_id`` and the same for
       ``h1``
     - out
     - 400 ps
     - 5 ns
   * - ``core_valid``, ``core_payload``
     - out
     - 320 ps
     - 5 ns
   * - ``core_ready``
     - in
     - 360 ps (hold 15 ps)
     - 5 ns
   * - ``core_enable``, ``inj_arm``, ``inj_double``, ``inj_bit0``,
       ``inj_bit1``
     - in
     - 400 ps
     - 5 ns
   * - ``count_ce``, ``count_ue``, ``inj_done``
     - out
     - 400 ps
     - 5 ns
   * - ``rst_n``
     - in
     - 200 ps
     - 5 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 400 ps
     - 5 ns

The partition configurations hold each partition's SDC to these budgets
with ``[[timing.port]]`` entries, so a file that gives a partition more time
than this page fails sign-off. Whether the two levels' budgets meet on the
real wires is shown only by flat timing across the hierarchy.

Exceptions
----------

No functional path inside one clock is a false path or a multicycle path.
The exceptions are the mode settings, the bounds on asynchronous paths and
the setup cut on the scan ports in ``func``.

.. list-table::
   :header-rows: 1

   * - Exception
     - Files
     - Reason
     - Evidence
   * - ``set_case_analysis`` on ``scan_en`` (0 or 1)
     - all
     - Defines the mode
     - Each mode is signed off on its own
   * - ``set_case_analysis`` on ``test_mode`` (0 or 1)
     - top
     - Selects the reset synchronizers or their bypass
     - Each mode is signed off on its own
   * - ``set_false_path -setup`` from ``scan_in`` and to ``scan_out``
     - top ``func``; directory ``func`` (``scan_out`` alone)
     - ``scan_en`` is held at 0 in ``func``, so no scan flop selects its scan
       input and ``scan_in`` has no other load, and ``scan_out`` has no
       reader outside shift (the directory's ``scan_out`` runs straight to
       the top's pins). Hold stays checked.
     - By construction, as the reason says; ``shift`` times the same ports
       with their budgets of 4 and 5 ns
   * - ``set_max_delay 666 -ignore_clock_latency`` and
       ``set_false_path -hold`` between ``clk`` and ``pclk``, both ways
     - top, both modes
     - Every path between the clocks ends in a synchronizer's first stage or
       in a register whose load follows a synchronized handshake
     - The sign-off crossings check, schemes ``synchroniser`` and
       ``qualified``, and the testbench runs ``reset_apb`` and ``ecc``, which
       arm injections and read ``clk`` registers over APB

The bound of 666 ps is one ``clk`` period, the longest ``set_max_delay`` that
the specification allows. It keeps the skew among held data bits and their
qualifier well under the two destination cycles of the synchronizer that
the qualifier crosses, so the data has settled before it is taken. Hold is
cut because it has no meaning between unrelated clocks. The same bounds
stand in ``shift``: the chains stay within one domain, so no shift data
crosses, and the functional paths between the domains carry nothing that
the shift needs. No clock groups are
declared, since they would remove the bound.

Crossings
---------

All crossings lie in the register block and the reset unit. The top's
configuration lists them for the sign-off crossings check.

.. list-table::
   :header-rows: 1

   * - Source
     - Direction
     - Scheme
     - Taken by
   * - ``rst_n``, ``preset_n``
     - pin to ``clk``, pin to ``pclk``
     - reset, in ``func``
     - ``ifr_reset_sync`` in ``u_reset``
   * - ``CTRL`` bits, read request, injection request
     - ``pclk`` to ``clk``
     - synchroniser
     - ``ifr_sync`` in ``u_csr.u_core``
   * - Read address, debug address, injection fields
     - ``pclk`` to ``clk``
     - qualified
     - registers loaded when the synchronized request is taken
   * - Read acknowledge, injection answer, reset flag
     - ``clk`` to ``pclk``
     - synchroniser
     - ``ifr_sync`` in ``u_csr.u_apb``
   * - Read data
     - ``clk`` to ``pclk``
     - qualified
     - ``apb_prdata``, loaded on the synchronized acknowledge

The five ``CTRL`` bits are synchronized one by one. Each bit is an enable of
its own (four core enables and the error count enable), so the bits need not
change in the same cycle. The crossings check searches ``func`` alone, since
``shift`` only moves the chains, each of which stays in one domain.

``ifr_reset_sync`` instantiates its ``test_mode`` bypass as library cells
(``INVx1_ASAP7_75t_R`` and ``AO22x1_ASAP7_75t_R``), so that synthesis
cannot merge the pin into the functional path. With ``test_mode`` at 0 the
pin reaches only the synchronizer's first stage, and the reset entry passes
with the others.

Using the files in a flow
-------------------------

Your flow reads the ``func`` file of its level during synthesis and
placement. After the clock tree is built, set ``::clock_tree_built`` to 1 and
source the file again before timing repair, so that the port budgets count
from the built tree. Synthesis needs ``/opt/signoff`` in
its SDC search path. The scan port query runs
before the chains exist during synthesis, so there every scan bit is on
``clk``.

The ``shift`` files are read by sign-off alone. The flow closes ``func`` with
``scan_en`` and ``test_mode`` free, which also gives shift paths their hold
repair.

Sign-off configurations
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Configuration
     - Design description
     - Files read from the build
   * - ``canterbury_ifr``
     - ``signoff/canterbury_ifr.toml``
     - ``design.json``
     - ``synth.v``, ``final.def``, ``final.gds``; the partitions' abstracts
       (``abstract/NAME.lef``, ``abstract/NAME.SS.lib``, ``.TT.lib``,
       ``.FF.lib``) and their ``final.gds``
   * - ``ifr_bank``
     - ``signoff/ifr_bank.toml``
     - ``designs/ifr_bank.json``
     - ``synth.v``, ``final.def``, ``final.gds``
   * - ``ifr_dir``
     - ``signoff/ifr_dir.toml``
     - ``designs/ifr_dir.json``
     - ``synth.v``, ``final.def``, ``final.gds``

Each configuration includes its level's locked limits, names both modes, and
lists the scan ports under ``[[inserted]]``: the RTL carries them with
``scan_out`` tied low, and the layout flow swaps in the scan flops and
stitches the chains, so equivalence and gate simulation hold ``scan_en`` and
``test_mode`` at 0. The partitions are tested where they stand, by the top's
testbench (``dut.u_bank0``, ``dut.u_dir``). The macro power figures are in
the locked limits. The top's supply sources are its bump positions, which
``flow/power_sources.py`` writes into the top's configuration (``make
power-sources``).

Floorplan and scan targets
--------------------------

``scripts/check_targets.py LEVEL DEF`` holds a placed layout and the flow's
settings to the floorplan and scan targets. It reads the platform LEFs from
``$FLOW_HOME``, and at the top also the partitions' LEFs given by ``--lef``.
It prints one line for each check and ends with ``PASS`` (exit 0), ``FAIL``
with the misses named (exit 1), or ``CANNOT RUN`` with the reason (exit 2).

.. list-table::
   :header-rows: 1

   * - Check
     - Levels
     - Target
   * - settings
     - all
     - The floorplan planner starts at 63% utilization, with channels of at
       most 12 um, a die aspect of 1.5 and a 40 um keep-out at 60% and 40%;
       the level's highest routing layer is M5 (partitions) or M7 (top); its
       scan chains are named by one clock each
   * - utilization
     - partitions
     - Cells and macros cover 60% to 75% of the core. The floor allows for
       the die being snapped up to the placement grid, the ceiling for the
       buffers, taps and scan flops added after sizing.
   * - die aspect
     - top
     - Width over height is 1.5, within 1%
   * - keep-out
     - top
     - A hard placement blockage and routing blockages on M1 to M6 cover the
       40 by 40 um box centred at 60% of the width and 40% of the height, and
       no instance, signal wire or supply wire on M1 to M6 enters it
   * - pins
     - all
     - Every pin is placed on the die edge at or below the level's top
       routing layer. At the top, ``ring_e_in_*``, ``ring_w_out_*``,
       ``ack_e_in_*`` and ``ack_w_out_*`` are on the west edge,
       ``ring_w_in_*``, ``ring_e_out_*``, ``ack_w_in_*`` and ``ack_e_out_*``
       on the east, ``core*`` on the north, and the APB, scan, clock, reset
       and ``stop_id`` pins on the south, each ring and ack pin with the
       direction that its name gives
   * - macro orientation
     - partitions
     - Every SRAM stands in a mirrored back-to-back pair, with its pins
       facing at least 5 um of rows, where the registers and hold buffers of
       its pins stand, and neither another macro nor the die edge
   * - partitions
     - top
     - Bank ports face the die centre, the directory's core ports face
       north, and the channels between the north and south banks, beside the
       directory and at the die edges are at most 12 um
   * - layers
     - all
     - Signal wires stay at or below M5 (partitions) or M7 (top), and the
       top's supply grid reaches M8 and M9
   * - scan
     - all
     - Every flop is a scan flop, chain k runs from ``scan_in[k]`` to
       ``scan_out[k]``, every flop lies on one chain, each chain has one
       clock, and at the top a chain passes through at most one partition
       and then holds no top flop

``tests/cases/check_targets/`` holds small layouts written by
``make_cases.py`` in that folder: a good bank and top, and copies of each
edited to break the targets (an unmirrored SRAM, a flop without scan, a pin
on M6, a flop in the keep-out, a ring pin on the far edge, a 15 um channel,
a chain on two clocks). ``run.sh`` in that folder checks that the good
layouts pass and that each broken one fails with its misses named.
``make_cases.py --break-partition GOOD BAD`` writes a copy of a placed
partition DEF with the same partition faults, for a check on real data.

What has been run
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - Whole sign-off run, each level
     - the routed layouts of run 90 (``runs/signoff/``)
     - ``sdc``, ``constrained``, ``exceptions``, ``clocks`` and
       ``crossings`` pass at every level, the reset entry included
   * - ``scripts/check_targets.py``
     - ``3_place.def`` of ``ifr_bank`` broken by ``make_cases.py
       --break-partition``
     - fails on the pin, the unmirrored SRAM and the flop without scan
   * - ``tests/cases/check_targets/run.sh``
     - the small cases
     - 4 passed, 0 failed

Earlier runs, with their figures, are in the run table and records in
``runs/``.
