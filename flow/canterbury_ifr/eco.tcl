# Top ECO settings

# Setup is repaired by sizing and threshold swaps alone. Buffering on the
# routed top tears up tens of thousands of nets, which the router then no
# longer routes clean, and the crossbar's long wires need only stronger or
# faster drivers where their detailed routes come out longer than their
# global routes.
set eco_repair_setup 1
set eco_setup_sequence size,vt_swap

# Slew and capacitance are not repaired on the whole top: that repair chains
# small buffers on the long wires into the crossbar registers and costs setup
# far beyond the slews that it mends. Only the nets near the slew limit are
# repaired (below).
set eco_repair_design 0

# Hold buffers come off the paths that miss setup where hold keeps room
# without them, before the first reroute and again after it: hold repair pads
# on estimates, and the ring inputs' paths need that room for setup once
# routed.
set eco_trim_hold_buffers 1
set eco_trim_again 1

# The ECO reads OpenRCX's extraction of its routes, as sign-off's timer does.
# The layout tool's own extraction spreads a long wire over many small
# resistors where OpenRCX keeps a straight wire whole with its load at its
# ends, so on the bank-crossing input wires the first reads 30 to 40 ps less
# than the second.
set eco_extractor rcx

# The ring, ack and strap inputs are timed with 10 ps more input delay than
# the specification's 330 ps. The ECO times both corners in one session,
# where the budgets count from the register nearest the mean at both, and
# sign-off from the register nearest the mean at each corner alone. The final
# report reads the constraints as written.
set eco_input_margin 10
set_input_delay {*}$clk_mean -max [expr {330 + $eco_input_margin}] [concat $ring_inputs $ack_inputs $static_inputs]
puts "eco: ring, ack and strap inputs timed with $eco_input_margin ps over their budget"

# Setup is mended again by sizing and threshold swaps where the first
# round's routes leave it missing
set eco_setup_again_sequence size,vt_swap

# Slew is repaired on the nets within 15% of the cells' 320 ps limit alone
set eco_slew_limit 320
set eco_slew_margin 15

# Setup is repaired to 8 ps in the ECO's own timing, which reads the paths
# from the partitions' outputs and from the order unit into the crossbar a
# few picoseconds better than sign-off
set eco_setup_margin 8

# The last hold repair may take setup slack from the inputs timed over their
# budget
set eco_hold_allow_setup 1

# Cells on the paths that still miss setup after both rounds move to the
# fastest threshold, registers too, where their pins keep 10 ps of hold, and
# cells that an input port drives where they keep 25 ps, since those hold
# checks lie closest to the limit in sign-off
set eco_fast_vt_swap 1
set eco_fast_vt_hold 10
set eco_fast_vt_port_hold 25

# Last, the cells of input port paths that keep less than 5 ps of setup move
# to the fastest threshold, register first, where the register's input and
# the cells' outputs keep 5 ps of hold. Behind the specification's drive and
# a bank's width of wire, these paths have a window of a few picoseconds
# between setup at SS and hold at FF, and an RVT SDFHx1 takes 35 ps of setup
# time at SS where the SLVT one takes 22 ps.
set eco_port_setup 5
set eco_port_hold 5

# After the rounds, the ring and ack input paths that keep less than 25 ps
# of hold get buffers before their capture registers while they keep
# eco_port_setup ps of setup, and those short of setup lose hold buffers
# where 25 ps of hold stays. The flat timing of both levels reads these
# paths' hold 20 ps and more below this level's own timing: its budgets
# count from the mean over both levels' registers, which the partitions'
# registers take below the mean of this level's own, and it reads the
# layout tool's extraction, which differs from OpenRCX's on these wires and
# on the clocks of their registers. Of the buffers tried, an SLVT BUFx2
# costs the least setup at SS for its hold at FF, about 1.7 times.
set eco_port_hold_pad 25
set eco_port_hold_ports {ring_* ack_*}
set eco_port_hold_cell BUFx2_ASAP7_75t_SL
