# Top routing settings

# Global route capacity kept back on each layer
set layer_adjustments {M2 0.35 M3 0.25 M4 0.2 M5 0.2 M6 0.15 M7 0.15}

# Setup repair after global route and in the ECO. On the first routed top
# its buffers took the overflow from 160 to 17,995 gcell edges between the
# keep-out and the directory (run 29); with the ring pins and the crossbar's
# registers off that gap the repair left 26 tracks over capacity (run 34).
set repair_setup 1

# Repair margins on the routed estimate, in ps
set setup_margin 5
set hold_margin 6

# Detailed route
set drt_iterations 64

# ECO margins on extracted wires, in ps
set eco_setup_margin 2
set eco_hold_margin 4
