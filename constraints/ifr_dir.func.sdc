# ifr_dir functional constraints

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
set request_inputs [get_ports {h?_valid h?_op* h?_set* h?_tag* h?_local h?_core* h?_id*}]
set_input_delay {*}$clk_mean -max 400 $request_inputs
set_input_delay {*}$clk_mean -min 0 $request_inputs

# Credits and completions to the top
set response_outputs [get_ports {h?_credit h?_done_valid h?_done_id*}]
set_output_delay {*}$clk_mean -max 400 $response_outputs
set_output_delay {*}$clk_mean -min 0 $response_outputs

# Core ports
# These run straight to the top's north pins, so the top adds only its port buffer to the pins' own 270 ps.
# The ready inputs keep 40 ps more, and 15 ps of hold go to the top's port buffer: the top's tree clocks the
# directory ahead of the top's registers, for the paths from its outputs into the trackers, and core3_ready
# then missed setup by 14.6 ps at the top with 58.9 ps of hold left on those inputs.
set core_inputs [get_ports core_ready*]
set core_outputs [get_ports {core_valid* core_payload*}]
set_input_delay {*}$clk_mean -max 360 $core_inputs
set_input_delay {*}$clk_mean -min 15 $core_inputs
set_output_delay {*}$clk_mean -max 320 $core_outputs
set_output_delay {*}$clk_mean -min 0 $core_outputs

# Register file settings, error counting and injection
set setting_inputs [get_ports {core_enable* inj_arm inj_double inj_bit0* inj_bit1*}]
set_input_delay {*}$clk_mean -max 400 $setting_inputs
set_input_delay {*}$clk_mean -min 0 $setting_inputs
set event_outputs [get_ports {count_ce* count_ue* inj_done}]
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
# scan_en is held at 0 here, and scan_out runs straight to the top's pins, which are read in shift alone, where the shift mode times them.
# Setup is cut alone, so that the port keeps its hold check.
set_false_path -setup -to [get_ports scan_out*]
