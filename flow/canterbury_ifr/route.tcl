# Top routing settings

# Global route capacity kept back on each layer
set layer_adjustments {M2 0.35 M3 0.25 M4 0.2 M5 0.2 M6 0.15 M7 0.15}

# The ring and ack port nets run from the edge pins across a bank on M6 to
# their first cells, some 176 um. Left free, the global router took them
# round in steps over the bank: on run 90's tree stage its guides of the
# westbound flit inputs had a median of 323 um, and routed they read up to
# 5.2 kohm and 65 fF against 2.2 kohm and 35 fF straight, which gave the
# top's input slews and part of its setup misses. Held to 200 um, the same
# global route gave a median of 176 um and 8% less wire in all.
set port_max_length {200 {ring_* ack_*}}

# Setup repair after global route and in the ECO. On the first routed top
# its buffers took the overflow from 160 to 17,995 gcell edges between the
# keep-out and the directory (run 29); with the ring pins and the crossbar's
# registers off that gap the repair left 26 tracks over capacity (run 34).
set repair_setup 1

# Slew repair on the routed estimate. With the scan enable held at 0 its
# tree went unrepaired (355 ps at scan flops' SE pins against 320 at SS on
# the routed top, run 43), and long nets that met on the estimate reached
# 446 ps once routed. The margin is in percent of each limit.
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
