# Top routing settings

# Global route capacity kept back on each layer
set layer_adjustments {M2 0.35 M3 0.25 M4 0.2 M5 0.2 M6 0.15 M7 0.15}

# The ring and ack port nets run from the edge pins across a bank on M6 to
# their first cells, some 176 um. Left free, the global router takes most of
# the westbound ones round in steps over the bank, to nearly twice that
# length, which puts their first cells over the slew limit and their inputs
# past the setup budget. They are routed first, within 200 um.
set port_max_length {200 {ring_* ack_*}}

# Setup repair after global route and in the ECO. Its buffers stay out of
# the gap between the keep-out and the directory, since neither the ring
# pins nor the crossbar's registers lie level with it.
set repair_setup 1

# Slew repair on the routed estimate with the scan enable free, since its
# case analysis hides the enable's buffer tree, and with part of each limit
# in hand for long nets whose detailed routes come out slower than their
# estimate. The margin is in percent of each limit.
set grt_free_scan_enable 1
set grt_slew_margin 20

# Repair margins on the routed estimate, in ps
set setup_margin 5
set hold_margin 6

# Detailed route
set drt_iterations 64

# ECO margins on extracted wires, in ps
set eco_setup_margin 2
set eco_hold_margin 4
