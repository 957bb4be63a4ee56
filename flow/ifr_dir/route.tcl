# Directory routing settings

# Global route capacity kept back on each layer. The directory's overflow lies
# in the middle channel and at the band's edges, at 30% overall use, so less
# is held back than the stock quarter. With the core ready inputs at 360 ps,
# 0.2 on M2 and 0.1 above left 1,572 tracks of overflow at the middle
# channel's mouth above the band, and these left 22 and routed clean.
set layer_adjustments {M2 0.15 M3 0.05 M4 0.05 M5 0.05}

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
