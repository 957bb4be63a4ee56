# Bank partition settings

set macros {fakeram_256x128 fakeram_256x64}
set partitions {}

# Routing
set min_layer M2
set max_layer M5
set clock_min_layer M4

# Scan chains: clock port, then the scan_in and scan_out bits of its chains
set scan_chains {{clk {0 1}}}
set sync_pattern {*stage1*}
