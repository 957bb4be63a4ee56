# Flat timing across the hierarchy

source $::env(FLOW_DIR)/platform.tcl
set build $::env(BUILD_ROOT)
set corner $::env(CORNER)
set mode $::env(MODE)
set reports $::env(REPORT_DIR)
file mkdir $reports
set_thread_count $::env(THREADS)

# Read the cells and SRAMs of one corner, never the partitions' own views
set srams {fakeram_256x128 fakeram_256x64}
foreach lib [corner_libs $corner $srams] {
    read_liberty $lib
}

# Read the routed netlists of every level and link them as one design
foreach level {ifr_bank ifr_dir canterbury_ifr} {
    read_verilog $build/$level/final.v
}
link_design canterbury_ifr
puts "flat: linked [llength [get_cells -hierarchical *]] instances"

# Read each level's parasitics, the partitions' once for every copy
read_spef $build/canterbury_ifr/final.spef
set copies {u_bank0 ifr_bank u_bank1 ifr_bank u_bank2 ifr_bank u_bank3 ifr_bank u_dir ifr_dir}
foreach {instance partition} $copies {
    read_spef -path $instance $build/$partition/final.spef
}

# Read the top's constraints with the built trees. The SRAMs have a typical
# view alone, which takes 10% each way, as inside the partitions.
set ::clock_tree_built 1
read_sdc constraints/canterbury_ifr.$mode.sdc
foreach sram $srams {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

# Report setup, hold and the worst paths of each group
set name $reports/flat_${mode}_$corner
report_checks -path_delay max -group_path_count 20 -digits 1 > $name.setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $name.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $name.limits.rpt
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set summary [open $name.summary w]
puts $summary [format "mode %s corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
    $mode $corner [expr {min(0, $setup)}] $tns [expr {min(0, $hold)}]]
puts $summary [format "worst_setup_slack_ps %.1f worst_hold_slack_ps %.1f" $setup $hold]
close $summary
puts [format "flat: %s at %s, setup slack %.1f ps, hold slack %.1f ps" $mode $corner $setup $hold]
