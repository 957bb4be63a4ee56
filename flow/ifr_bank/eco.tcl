# Bank ECO settings

# Setup is mended again by sizing and threshold swaps where the first
# round's routes leave it missing, since a miss of even 0.1 ps in the
# routed bank reaches the top through the bank's timing views as a minimum
# period over 666 ps at the banks' clock pins.
set eco_setup_again_sequence size,vt_swap

# A third round trims, sizes and pads again, since the second round's hold
# repair can put a buffer behind a port buffer that drives 110 um of wire
# to its register, as on in_data[60], with no setup step after it.
set eco_rounds 3
set eco_trim_again 1

# Cells on the paths that still miss setup move to the fastest threshold
# where their pins keep 10 ps of hold, as on the path from inj_arm into the
# injection fields' clock gate, an LVT cell with 83 ps of setup time, whose
# enable already comes through SLVT buffers.
set eco_fast_vt_swap 1
set eco_fast_vt_hold 10
