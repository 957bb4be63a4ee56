# Top level settings

set macros {}
set partitions {ifr_bank ifr_dir}

# Routing: M8 and M9 carry power alone
set min_layer M2
set max_layer M7
set clock_min_layer M4

# Scan chains of the top's own flops: clock port, then the scan_in and
# scan_out bits of its chains. Bits 9 to 0 belong to the partitions.
set scan_chains {{clk {10 11}} {pclk {12}}}
set sync_pattern {*stage1*}
