# Top ECO settings

# The ECO mends hold alone, and setup is left to the stages before detailed
# routing. Its setup repair on the routed top resized 6,639 cells and added
# 2,111 buffers, and the 26,575 nets that it routed again still held 200
# router violations after 64 passes (run 38).
#
# Sizing and threshold swaps alone then mend the last misses, on the
# crossbar's long wires whose detailed routes came out longer than their
# global routes (buffers of the smallest size driving 28 to 42 fF, run 58).
set eco_repair_setup 1
set eco_setup_sequence size,vt_swap

# Nor does it repair slew and capacitance. On the top, that repair's BUFx2
# chains on long wires into the crossbar registers, and the routes of the
# 7,170 nets that the ECO tore up, took setup from -88.0 to -265.0 ps
# (run 42); without it the ECO left -88.2 ps and hold -3.6 ps (run 43).
set eco_repair_design 0

# It takes hold buffers off the paths that miss setup where hold keeps room
# without them. The ring input registers' paths into the buffer entries
# carried 297 ps of buffers on a single gate of logic (run 43).
set eco_trim_hold_buffers 1

# It trims them again after its first reroute. A ring input carried two hold
# buffers (120 ps at SS) into a setup miss of 42.1 ps in sign-off, which
# appeared only once the first round's routes were in (run 59).
set eco_trim_again 1

# The ECO reads OpenRCX's extraction of its routes, as sign-off's timer
# does. The layout tool's own extraction spreads a long wire over many small
# resistors where OpenRCX keeps it whole with its load at the ends, and the
# ECO read the inputs whose wires cross a bank 30 to 40 ps faster than
# sign-off: on run 90, port and first buffer of ack_w_in_slot[37] took
# 133.4 ps on the ECO's extraction and 162.6 ps on sign-off's.
set eco_extractor rcx

# The ring, ack and strap inputs are timed with 10 ps more of input delay than
# the specification's 330 ps. The ECO times both corners in one session, where
# the budgets count from the register nearest the mean at both, and sign-off
# from the register nearest the mean at each corner alone (4.6 ps later at SS
# on run 90). The final report reads the constraints as written.
set eco_input_margin 10
set_input_delay {*}$clk_mean -max [expr {330 + $eco_input_margin}] [concat $ring_inputs $ack_inputs $static_inputs]
puts "eco: ring, ack and strap inputs timed with $eco_input_margin ps over their budget"

# Setup is mended again by sizing and threshold swaps where the first
# round's routes left it missing
set eco_setup_again_sequence size,vt_swap

# Slew is repaired on the nets within 15% of the cells' 320 ps limit alone.
# Sign-off read 358 ps on a crossbar register's input after run 61, whose
# ECO repaired no slew, and a repair of the whole top took setup from -88.0
# to -265.0 ps (run 42).
set eco_slew_limit 320
set eco_slew_margin 15

# Setup is repaired to 8 ps in the ECO's own timing. After run 63, sign-off
# read -9.4 ps on 41 ends from partition outputs into the trackers and from
# the order unit into the crossbar, which the ECO had left within 2 ps.
set eco_setup_margin 8

# The last hold repair may take setup slack from the inputs timed over their
# budget. On run 69 it left ring_w_in_flit[453] missing hold by 13.1 ps in
# the flow and 15.1 ps at SS in sign-off, while no ring input missed setup
# there.
set eco_hold_allow_setup 1

# Cells on the paths that still miss setup after both rounds move to the
# fastest threshold, registers too, where their pins keep 10 ps of hold. On
# run 72 the ECO left -22.6 ps, with registers and gates of the slower
# thresholds on the worst paths, and the top's cells were 17% SLVT against
# a limit of 35%.
set eco_fast_vt_swap 1
set eco_fast_vt_hold 10

# Cells that an input port drives keep 25 ps. On run 74 an SLVT BUFx2, the
# only cell of ring_w_in_flit[543], kept 10 ps of hold here and missed by
# 3.9 ps at SS in sign-off, whose timing of the port wires differs from the
# flow's.
set eco_fast_vt_port_hold 25
