# Top routing settings

# Global route capacity kept back on each layer
set layer_adjustments {M2 0.35 M3 0.25 M4 0.2 M5 0.2 M6 0.15 M7 0.15}

# Setup repair after global route and in the ECO. On the first routed top,
# setup missed by up to 328 ps at global route, through registers clocked
# 130 ps after the tree's mean and weak drivers on long wires, and the
# repair's buffers took the overflow from 160 to 17,995 gcell edges between
# the keep-out and the directory (GRT-0232). The top is routed without it
# until its clock balance and drivers are mended; its misses stay in the
# sign-off report.
set repair_setup 0

# Repair margins on the routed estimate, in ps
set setup_margin 5
set hold_margin 6

# Detailed route
set drt_iterations 64

# ECO margins on extracted wires, in ps
set eco_setup_margin 2
set eco_hold_margin 4
