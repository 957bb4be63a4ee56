# Top clock tree settings

# Tree cells and shape
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_cluster_size 30
set cts_cluster_diameter 50
set cts_max_skew 25

# Copy each wide register's clock gate near its registers. With one gate for
# 640 registers the gate stands far ahead of them, and hold repair after the
# tree takes more than twice the buffers that it takes with copies.
set cts_clone_gates 1

# Repair margins, in ps
set setup_margin 5
set hold_margin 6

# Buffers in series before a partition's clock pin, each some 15 ps at SS,
# that bring its registers' mean to the mean of the top's registers
set partition_delay_buffer BUFx4_ASAP7_75t_L
set partition_delay_step 15

# The partitions' clock pins aim against the mean that the top's registers
# reach once routed. From the tree stage to the routed, extracted layout that
# mean grows by some 35 to 40 ps, and the partitions' pins by less, so each
# aim lies after the tree stage's mean. The partitions' registers then come
# close to the mean of the top's own registers and of those that face them,
# which the clock-arrival check and the flat timing of both levels ask: the
# flat budgets count from the mean over both levels' registers, and
# partitions clocked early take it before the top's, which costs the top's
# input ports hold and its output ports setup there. The partitions' outputs
# into the trackers and the CSR read data keep their setup with the aims
# below. A faster buffer may take the last step, where the first choice
# overshoots.
set partition_clock_offset {ifr_dir 24 ifr_bank 18}
set partition_delay_fast_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Skew on purpose across the die. The issue index registers select the
# entry that the crossbar registers load, and that path crosses the die to
# the east banks' pins, so the index registers are clocked 50 ps ahead of
# the mean, and the bank registers, each behind its clock gate, at least at
# it; paths into the index registers keep far more than 50 ps. Clocking the
# index registers further ahead or the bank registers later gains nothing
# once routed. The issue half registers, loaded beside the index registers
# from the same queue head, select the crossbar's directory half registers
# the same way.
set early_clock_registers {u_order.east_issue_index* u_order.west_issue_index* u_order.east_issue_half* u_order.west_issue_half*}
set early_clock_ps 50
set early_clock_buffer BUFx8_ASAP7_75t_L
set early_clock_buffer_ps 30
set late_clock_registers {u_xbar.g_bank*.u_bank_register.q*}
set late_clock_ps 0
