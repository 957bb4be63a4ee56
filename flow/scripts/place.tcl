# Placement stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $::env(IN_DB)

# Constraints and wire models
read_sdc $::env(SDC)
source $rc_script
set_wire_rc -clock -layer M5
set_dont_use $layout_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source $::env(FLOW_DIR)/$::env(LEVEL)/place.tcl
run_hook place_settings

# Place globally with timing
puts "place: global placement at density $place_density"
global_placement -timing_driven -density $place_density

# Release the floorplan's fences, which steer global placement alone. Kept
# through legalization, they pushed the inverters and buffers that repair
# puts beside a fenced register up to 150 um away from it.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Stitch the scan chains by location
set stitched [scan_stitch $scan_chains scan_in scan_out $sync_pattern]
puts "place: $stitched flops on scan chains"

# Buffer the ports
buffer_ports

# Repair slew, capacitance and fanout, which also builds the scan enable's buffer tree
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
estimate_parasitics -placement
puts "place: after electrical repair"
report_wns -digits 1
report_tns -digits 1

# Repair setup, so that the placement is judged on what the tree and routing stages start from
repair_timing -setup -skip_last_gasp
detailed_placement
improve_placement
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
puts "place: after setup repair"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
run_hook place

# Save
write_db $out/3_place.odb
write_def $out/3_place.def
write_verilog $out/3_place.v
