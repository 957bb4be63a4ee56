# Bank routing settings

# Global route capacity kept back on each layer. The band under the data
# columns carries every wire across them on M2 and M4, holds no cells, and
# needs nearly all of its tracks.
set layer_adjustments {M2 0.1 M3 0.1 M4 0.1 M5 0.1}

# Repair margins on the routed estimate, in ps
set setup_margin 5
set hold_margin 6

# Detailed route
set drt_iterations 64

# ECO margins on extracted wires, in ps
set eco_setup_margin 2
set eco_hold_margin 4

# Hold buffers that routed wires no longer need come off the paths that
# miss setup in the ECO
set eco_trim_hold_buffers 1
