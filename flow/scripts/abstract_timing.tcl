# Partition timing view of one corner

source $::env(FLOW_DIR)/scripts/load.tcl
set out $::env(ABSTRACT_DIR)
file mkdir $out
read_db $::env(IN_DB)
set clocked [expr {[info exists ::env(CLOCKED)] && $::env(CLOCKED)}]
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]

# Read the constraints without their driving cells, which the view would
# otherwise count into every arc. A partition with its tree is timed with
# it, so the view carries the insertion delay that the top's tree allows for.
set ::abstract_views 1
set ::clock_tree_built $clocked
read_sdc $::env(SDC)
source $rc_script
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$::env(LEVEL).$corner.spef
    read_spef $out/$::env(LEVEL).$corner.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set name $::env(LEVEL)
write_timing_model -library_name ${name}_$corner -cell_name $name $out/$name.$corner.lib
puts "abstract: wrote $out/$name.$corner.lib"
if {$clocked} {
    set insertion [mean_clock_arrival clk]
    puts [format "abstract: insertion delay %.1f ps at %s" $insertion $corner]
    set latency [open $out/$name.$corner.insertion w]
    puts $latency [format "%.1f" $insertion]
    close $latency
}
