# Bank ECO settings

# Setup is mended again by sizing and threshold swaps where the first
# round's routes left it missing: run 60 ended at -0.1 ps in the flow's own
# timing of the routed bank, which the bank's timing views then carry to
# the top as a minimum period of 666.1 ps at the banks' clock pins.
set eco_setup_again_sequence size,vt_swap

# A third round trims, sizes and pads again. On run 79 the second round's
# hold repair put a buffer behind a port buffer that drove 110 um of wire
# to its register, and in_data[60] ended at -14.7 ps with no setup step
# after it.
set eco_rounds 3
set eco_trim_again 1

# Cells on the paths that still miss setup move to the fastest threshold
# where their pins keep 10 ps of hold. After run 83 sign-off read -3.1 ps
# at SS from inj_arm into the injection fields' clock gate, an LVT cell
# with 83 ps of setup, whose enable already came through SLVT buffers.
set eco_fast_vt_swap 1
set eco_fast_vt_hold 10
