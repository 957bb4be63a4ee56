# ifr_bank functional constraints

# Clock
create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view alone, so their delays take 10% each way at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Scan held off in functional mode, so every scan mux and clock gate test pin is constant.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Leave the drivers out while the abstract's timing views are written, because the view would count them into every arc.
if {![info exists ::abstract_views] || !$::abstract_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]

# Requests from the crossbar
set request_inputs [get_ports {in_op* in_set* in_tag* in_data* in_mask* in_id*}]
set_input_delay {*}$clk_mean -max 400 $request_inputs
set_input_delay {*}$clk_mean -min 0 $request_inputs

# Request valid
# in_valid enables the input register's clock gate, which the tree clocks some 160 ps ahead of the registers, so it
# keeps 100 ps more of the cycle. The top drives it straight from its bank_valid register.
set_input_delay {*}$clk_mean -max 300 [get_ports in_valid]
set_input_delay {*}$clk_mean -min 0 [get_ports in_valid]

# Credits, completions and debug results to the top
set response_outputs [get_ports {in_credit done_valid done_id* dbg_valid dbg_data* dbg_status*}]
set_output_delay {*}$clk_mean -max 400 $response_outputs
set_output_delay {*}$clk_mean -min 0 $response_outputs

# Error counting and injection
set inject_inputs [get_ports {inj_arm inj_kind inj_double inj_bit0* inj_bit1* inj_word*}]
set_input_delay {*}$clk_mean -max 400 $inject_inputs
set_input_delay {*}$clk_mean -min 0 $inject_inputs
set event_outputs [get_ports {count_ce count_ue count_tag inj_done}]
set_output_delay {*}$clk_mean -max 400 $event_outputs
set_output_delay {*}$clk_mean -min 0 $event_outputs

# Reset
# The top launches rst_n from a pipeline register placed beside this pin, so most of the cycle is left for the reset tree.
set_input_delay {*}$clk_mean -max 200 [get_ports rst_n]
set_input_delay {*}$clk_mean -min 0 [get_ports rst_n]

# Scan ports
set_input_delay {*}$clk_mean -max 400 [get_ports {scan_en scan_in*}]
set_input_delay {*}$clk_mean -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$clk_mean -max 400 [get_ports scan_out*]
set_output_delay {*}$clk_mean -min 0 [get_ports scan_out*]
