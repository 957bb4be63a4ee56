# canterbury_ifr functional constraints

# Clocks
create_clock -name clk -period 666 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan held off in functional mode, so every scan mux and clock gate test pin is constant.
set_case_analysis 0 [get_ports scan_en]
# test_mode at 0 selects the synchronized resets over the bypass around ifr_reset_sync.
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_mean [at_mean_arrival clk]
set pclk_mean [at_mean_arrival pclk]

# Ring ports
set ring_inputs [get_ports {ring_*_in_valid ring_*_in_flit* ring_*_out_credit}]
set ring_outputs [get_ports {ring_*_out_valid ring_*_out_flit* ring_*_in_credit}]
set_input_delay {*}$clk_mean -max 330 $ring_inputs
set_input_delay {*}$clk_mean -min 0 $ring_inputs
set_output_delay {*}$clk_mean -max 330 $ring_outputs
set_output_delay {*}$clk_mean -min 0 $ring_outputs

# Ack ports
set ack_inputs [get_ports {ack_*_in_valid ack_*_in_slot*}]
set ack_outputs [get_ports {ack_*_out_valid ack_*_out_slot*}]
set_input_delay {*}$clk_mean -max 330 $ack_inputs
set_input_delay {*}$clk_mean -min 0 $ack_inputs
set_output_delay {*}$clk_mean -max 330 $ack_outputs
set_output_delay {*}$clk_mean -min 0 $ack_outputs

# Core ports
set core_inputs [get_ports {core*_ready}]
set core_outputs [get_ports {core*_valid core*_payload*}]
set_input_delay {*}$clk_mean -max 270 $core_inputs
set_input_delay {*}$clk_mean -min 0 $core_inputs
set_output_delay {*}$clk_mean -max 270 $core_outputs
set_output_delay {*}$clk_mean -min 0 $core_outputs

# APB port
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_mean -max 4000 $apb_inputs
set_input_delay {*}$pclk_mean -min 0 $apb_inputs
set_output_delay {*}$pclk_mean -max 4000 $apb_outputs
set_output_delay {*}$pclk_mean -min 0 $apb_outputs

# Strap and test ports
set static_inputs [get_ports {stop_id* scan_en test_mode}]
set_input_delay {*}$clk_mean -max 330 $static_inputs
set_input_delay {*}$clk_mean -min 0 $static_inputs

# Sort scan ports by the domain of their chain
set pclk_data_pins [all_registers -clock pclk -data_pins]
set pclk_clock_pins [all_registers -clock pclk -clock_pins]
set scan_inputs(clk) {}
set scan_inputs(pclk) {}
foreach port [get_ports scan_in*] {
    set domain clk
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
        if {$pin in $pclk_data_pins} { set domain pclk }
    }
    lappend scan_inputs($domain) $port
}
set scan_outputs(clk) {}
set scan_outputs(pclk) {}
foreach port [get_ports scan_out*] {
    set domain clk
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
        if {$pin in $pclk_clock_pins} { set domain pclk }
    }
    lappend scan_outputs($domain) $port
}

# Scan ports
foreach {domain mean} [list clk $clk_mean pclk $pclk_mean] {
    if {[llength $scan_inputs($domain)]} {
        set_input_delay {*}$mean -max 330 $scan_inputs($domain)
        set_input_delay {*}$mean -min 0 $scan_inputs($domain)
    }
    if {[llength $scan_outputs($domain)]} {
        set_output_delay {*}$mean -max 330 $scan_outputs($domain)
        set_output_delay {*}$mean -min 0 $scan_outputs($domain)
    }
}

# Scan paths in the functional mode
# scan_en is held at 0 here, so a scan flop never selects its scan input, and scan_out has no reader outside shift.
# Both are timed in the shift mode. Setup is cut alone, so that every scan port keeps its hold check.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Reset pins
# rst_n and preset_n reach only the first stage of their synchronizers while test_mode is 0. They get the budget of any
# other port against the clock of their synchronizer, as in the shift mode, where the tester drives them against the
# clocks. Their hold is then repaired in the flow, which reads this mode alone, and rst_n would otherwise miss hold in shift.
set_input_delay {*}$clk_mean -max 330 [get_ports rst_n]
set_input_delay {*}$clk_mean -min 0 [get_ports rst_n]
set_input_delay {*}$pclk_mean -max 330 [get_ports preset_n]
set_input_delay {*}$pclk_mean -min 0 [get_ports preset_n]

# Crossings between clk and pclk
# Every clk to pclk path ends in a synchronizer first stage or in a register whose enable comes from one, as the crossings
# check of sign-off verifies. One clk period bounds the skew between held data and its qualifier, which is synchronized
# over two clk or pclk periods, so the data has settled before it is taken. Hold between unrelated clocks has no meaning.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# The pclk to clk direction is bounded alike, for the same reason.
set_max_delay 666 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
