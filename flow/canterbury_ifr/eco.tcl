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
