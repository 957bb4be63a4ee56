# Top clock tree settings

# Tree cells and shape
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 30
set cts_cluster_diameter 50
set cts_max_skew 25

# Copy each wide register's clock gate near its registers. With one gate for
# 640 registers the gate stood 124 ps ahead of them and hold repair took
# 4,787 buffers after the tree (run 28); with copies it took 2,014 (run 33).
set cts_clone_gates 1

# Repair margins, in ps
set setup_margin 5
set hold_margin 6

# Buffers in series before a partition's clock pin, each some 15 ps at SS,
# that bring its registers' mean to the mean of the top's registers
set partition_delay_buffer BUFx4_ASAP7_75t_L
set partition_delay_step 15
