# Directory routing settings

# Global route capacity kept back on each layer. The directory's overflow lies
# in the middle channel and at the band's edges, at 30% overall use, so less
# is held back than the stock quarter.
set layer_adjustments {M2 0.2 M3 0.1 M4 0.1 M5 0.1}

# Repair margins on the routed estimate, in ps
set setup_margin 5
set hold_margin 6

# Detailed route
set drt_iterations 64

# ECO margins on extracted wires, in ps. Sign-off's own extraction read the
# routed directory 0.2 ps short on an injection input that the ECO had left
# at 0.0 ps, so setup keeps 5 ps.
set eco_setup_margin 5
set eco_hold_margin 4

# Hold buffers that routed wires no longer need come off the paths that
# miss setup in the ECO
set eco_trim_hold_buffers 1
