# Global route stage

source $::env(FLOW_DIR)/scripts/load.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $::env(IN_DB)

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
set_dont_use $layout_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

# Route globally
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
run_hook route_settings
puts "grt: global route on $min_layer to $max_layer"
global_route -congestion_iterations 50 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "grt: after global route"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair on the routed estimate, then route the changed nets again
global_route -start_incremental

# Repair slew and capacitance. A level may free the scan enable, whose case
# analysis hides its buffer tree from repair, and keep part of each slew
# limit in hand for the detailed routes.
set design_options {}
if {[info exists grt_slew_margin]} {
    lappend design_options -slew_margin $grt_slew_margin
}
if {[info exists grt_free_scan_enable] && $grt_free_scan_enable} {
    unset_case_analysis [get_ports scan_en]
    repair_design {*}$design_options
    read_sdc $::env(SDC)
} else {
    repair_design {*}$design_options
}
if {![info exists repair_setup] || $repair_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repaired.rpt

# Report timing on the routed estimate, at both corners
estimate_parasitics -global_routing
puts "grt: after repair"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_limits.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Save
write_db $out/5_1_grt.odb
write_guides $out/5_1_grt.guide
