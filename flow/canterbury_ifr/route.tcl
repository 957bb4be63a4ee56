# Top routing settings

# Global route capacity kept back on each layer
set layer_adjustments {M2 0.35 M3 0.25 M4 0.2 M5 0.2 M6 0.15 M7 0.15}

# Repair margins on the routed estimate, in ps
set setup_margin 5
set hold_margin 6

# Detailed route
set drt_iterations 64

# ECO margins on extracted wires, in ps
set eco_setup_margin 2
set eco_hold_margin 4
