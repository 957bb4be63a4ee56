# Final stage: fillers and hand-off views

source $::env(FLOW_DIR)/scripts/load.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $::env(IN_DB)

# Supply vias too close to an SRAM's signal pins
source $::env(FLOW_DIR)/scripts/macro_vias.tcl
if {[llength $macros]} {
    remove_macro_edge_vias $macros 0.040
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Fill the rows
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
global_connect
check_placement -verbose
puts "final: rows filled"

# Check the routed design
drt::check_drc -output_file $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
set markers [regexp -all {violation type} [read $report]]
close $report
puts "final: $markers router rule markers"
set antennas [check_antennas -report_file $reports/final_antennas.rpt]
if {$markers || $antennas} {
    error "final: $markers rule markers and $antennas antenna violations"
}

# Write the hand-off views
write_db $out/final.odb
write_def $out/final.def
set empty_cells [lsort -unique [lmap cell [get_lib_cells {*/FILLER* */TAPCELL*}] {get_name $cell}]]
write_verilog -remove_cells $empty_cells $out/final.v
puts "final: wrote final.odb, final.def and final.v"

# Extract the parasitics for flat timing, after the database and DEF are
# written, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/final.spef
puts "final: wrote final.spef"
