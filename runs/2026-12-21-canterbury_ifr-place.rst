Top placement, 2026-12-21
=========================

Runs 6 to 13 of the run table placed the top netlist (45,737 cells at
synthesis in run 6, 45,814 in runs 7 to 12 and 45,766 in run 13, after RTL
changes) around the
abstracts of the placed partitions, at the slow corner with the functional
constraints, by ``make place-canterbury_ifr``. The partitions' timing views
come from their placements with ideal clocks, so paths that cross a
partition's edge are estimates.

Run 6: pins spread over the side edges
--------------------------------------

Ring and ack pins were spread over the full height of each side edge. WNS was
-310.1 ps and TNS -335784.2 ps. The failing-path summary of the placement
hook put the ring port paths on top, with paths far longer than the distance
between their ends (times in ps, lengths in um):

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Slack
     - Wire
     - Distance
     - Length
   * - ``ring_e_out_flit``
     - ``u_ring_east.u_output_register.q``
     - -310.1
     - 331.4
     - 334.8
     - 649.1
   * - ``ring_w_out_flit``
     - ``u_ring_west.u_output_register.q``
     - -250.3
     - 168.8
     - 484.5
     - 485.0
   * - ``u_ring_west.u_input_register.q``
     - ``ring_w_in_flit``
     - -243.5
     - 218.2
     - 477.1
     - 690.9

The banks cover the side edges except for the channel between the north and
south banks, and the placement picture showed that channel and the channels
beside the directory packed with cells, while the south half of the top
region was nearly empty.

Run 7: pins near the middle channel
-----------------------------------

The side pins were gathered within 130 um of the middle channel, and the
banks' pins were moved next to it as well. WNS -207.7 ps, TNS -83569.1 ps.
The ring registers were still spread: the eastbound input register's bits lay
between x = 100 and 359 um, pulled between their pins and the 5,128 buffer
entry flops in the top region.

Runs 8 to 11: fences for the ring port registers
------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - 8
     - exclusive fences at both ends of the middle channel for the ring and
       ack port registers
     - -268.3
     - -110304.7
   * - 9
     - inclusive fences, ring registers only
     - -253.0
     - -135900.4
   * - 10
     - fences released after global placement
     - -193.7
     - -9454.9
   * - 11
     - the QN inverters, valid and edge credit registers join the fences, and
       ports wired straight to a partition pin lose their top-level buffer
     - -196.6
     - -3654.5

In run 8 the ack slot registers, now at the edges, missed their merge logic
by 230 ps, so they were freed again. In runs 8 and 9 the ring output paths
still ran three times their distance. The cells of one such path, with their
places in um, showed why:

.. list-table::
   :header-rows: 1

   * - Cell
     - x
     - y
     - Note
   * - ``rebuffer4303``
     - 128.6
     - 197.4
     - in the fence
   * - ``_046146_``
     - 172.2
     - 308.9
     - the register's QN inverter, beside the directory
   * - ``output24915``
     - 176.7
     - 300.2
     - port buffer
   * - ``rebuffer30710``
     - 168.0
     - 193.6
     - 

The path ends at ``ring_w_out_flit[626]`` on the west edge.

The legalizer keeps cells that are not in a group out of a fence of either
kind, so the inverter and every repair buffer on a fenced register's net were
pushed out of the channel. From run 10 on the fences steer global placement
and are then released. From run 11 on the inverters go into the fences with
their registers, and the core ports, which run straight from the north pins
to the directory's own port buffers, no longer get a buffer that the
directory forced 100 um away from the wire.

Left after run 11
-----------------

.. list-table::
   :header-rows: 1

   * - End
     - Start
     - Slack
     - Launch
     - Logic
     - Buffers
     - Wire
   * - ``scan_out``
     - ``u_bank2/scan_out``
     - -196.6
     - 199.3
     - 0.0
     - 214.5
     - 98.8
   * - ``u_bank2/scan_in``
     - ``scan_in``
     - -177.6
     - 330.0
     - 0.0
     - 160.6
     - 74.9
   * - ``u_ring_east.in_credit``
     - ``u_ring_east.credit_count``
     - -76.0
     - 63.6
     - 452.2
     - 81.9
     - 92.3
   * - ``u_order.half_count``
     - ``u_bank1/in_credit``
     - -76.0
     - 206.5
     - 324.5
     - 81.3
     - 81.5
   * - ``u_csr.u_core.read_data``
     - ``u_bank2/dbg_valid``
     - -53.8
     - 174.8
     - 171.1
     - 170.3
     - 159.3

The scan pins carry the 330 ps functional budget over 400 um to the far
partitions. They only shift in the scan mode, so this is for the constraint
owner. The credit register is fed by 452 ps of logic and sat at the edge, so
run 12 freed it. The bank credit and debug paths add 170 to 330 ps of top
logic to what the bank's view gives at its pins.

Run 12: credit registers free
-----------------------------

WNS -198.9 ps, TNS -3545.3 ps, hold +28.5 ps, 184,059 um2 with the
partitions. The credit path moved from the logic side to the pin side
(``ring_e_in_credit`` from ``u_ring_east.in_credit``, -81.0 ps), so the
credit return needs a register stage more, or less logic before it, in the
RTL. Without the scan ports, the worst path is the CSR read data from bank 0's
debug valid, -90.4 ps.

Run 13: supply pins on M9, new top netlist
------------------------------------------

The top's grid now names its M9 straps as supply pins, where the bumps land,
so that the grid check has a terminal to start from. With the run 12
netlist this placed to exactly the figures of run 12. The top RTL then
changed, and run 13 placed the new netlist: WNS -187.6 ps, TNS -2898.2 ps,
hold +27.9 ps. The six worst ends are the scan ports, and the worst other
path is ``u_order.bank_count`` from ``u_ring_east.u_local_queue.head_index``
at -67.0 ps, which is issue logic in one cycle.

pdngen also marks the ends of the M1, M2, M6 and M8 straps at the die edge
as pins, besides the M9 straps. They are left as they are, and the IR drop
check must take its feed points from the bump file, ``bumps.csv``, which the
power grid stage writes beside the database.

Not run: clock tree, routing, the fast corner and the shift mode. The top's
wires are estimated with the platform's average layer values, which are
about 2.5 times the resistance of M6 and M7 where the long top nets will
route, so long nets read slow here.
