# Directory clock tree settings

# Tree cells and shape
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 30
set cts_cluster_diameter 50
set cts_max_skew 25

# Repair margins, in ps. Hold inside a partition reads a few ps worse in
# flat timing than alone, so it keeps a margin over the SDC's uncertainty.
set setup_margin 5
set hold_margin 6
