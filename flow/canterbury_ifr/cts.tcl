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

# The partitions' clock pins aim against the mean that the top's registers
# reach once routed. From the tree stage to the routed, extracted layout that
# mean grew by 34 to 41 ps and the partitions' pins by 0 to 10 ps, so the
# directory aimed 13 ps early read 45 to 47 ps early (runs 66 and 68). Its
# core ready inputs want it late and its outputs into the trackers early: on
# run 66 core3_ready missed setup by 14.6 ps and a tracker by 1.7 ps. The
# banks read 41 ps early, with 7.5 ps to spare from their outputs and 6.2 ps
# missing into their injection inputs. Aimed 5 ps late, the directory read
# 29.2 ps of setup on its ready inputs and 3.5 ps from its outputs in
# sign-off, and the banks, aimed 5 ps early, 44.8 ps or more into them and
# -9.7 ps from bank 2 into the register file's read data (run 69), so the
# banks aim 15 ps early. A faster buffer may take the last step, where the
# first choice overshoots.
set partition_clock_offset {ifr_dir 5 ifr_bank -15}
set partition_delay_fast_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Skew on purpose across the die. The issue index registers select the
# entry that the crossbar registers load, and that path crosses the die to
# the east banks' pins (-123.8 ps at SS in run 52, with its launch clock
# 49 ps after the mean and its capture clock 17 ps before it). Paths into
# the index registers kept 189 ps, and those out of the bank registers into
# the banks 48 ps, so the index registers are clocked 50 ps ahead of the
# mean, and the bank registers, each behind its clock gate, at least at it.
# With the index registers 80 ps ahead and the bank registers 20 ps after
# the mean, the routed top read no better (-84.5 against -92.9 ps before
# the ECO, runs 58 and 59). The issue half registers, loaded beside the
# index registers from the same queue head, select the crossbar's directory
# half registers the same way: -237.8 ps into half 1 at global route on
# run 71, launched 94 ps after the mean from the end of a deep branch.
set early_clock_registers {u_order.east_issue_index* u_order.west_issue_index* u_order.east_issue_half* u_order.west_issue_half*}
set early_clock_ps 50
set early_clock_buffer BUFx8_ASAP7_75t_L
set early_clock_buffer_ps 30
set late_clock_registers {u_xbar.g_bank*.u_bank_register.q*}
set late_clock_ps 0
