# Bank ECO settings

# Setup is mended again by sizing and threshold swaps where the first
# round's routes left it missing: run 60 ended at -0.1 ps in the flow's own
# timing of the routed bank, which the bank's timing views then carry to
# the top as a minimum period of 666.1 ps at the banks' clock pins.
set eco_setup_again_sequence size,vt_swap
