# Static IR drop of one level

source $::env(FLOW_DIR)/scripts/load.tcl
read_def $::env(DEF)

# Constraints and extracted wires. The clock is propagated through the built
# tree, so its buffers draw their own power.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
read_spef $::env(SPEF)

# Give M8 and M9 the sheet resistance of the extraction rules, which the
# platform leaves at zero and the grid analysis then refuses (PSM-0021).
# The figures are per micron of minimum-width wire, as in the RC script.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
foreach layer {M5 M6 M7 M8 M9} {
    puts [format "ir: %s sheet resistance %.3f ohm per square" $layer [[[ord::get_db_tech] findLayer $layer] getResistance]]
}

# Activity of the cells: every data input toggles at the given rate, and
# the tree and the registers follow from it
set_power_activity -input -activity $::env(ACTIVITY) -duty 0.5
puts "ir: power by the timer, before the SRAMs and partitions take their fixed figures"
report_power

# Fixed power of the SRAMs and partitions, in mW by master
set fixed [dict create {*}$::env(INST_POWER)]
set counts {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $fixed $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $fixed $master] * 1e-3}]
        dict incr counts $master
    }
}
dict for {master count} $counts {
    puts [format "ir: %d %s at %.2f mW each" $count $master [dict get $fixed $master]]
}
dict for {master mw} $fixed {
    if {![dict exists $counts $master]} {
        error "ir: no instance of $master in $::env(LEVEL)"
    }
}

# Solve each supply net from each set of feed points
set_pdnsim_net_voltage -net VDD -voltage $::env(SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0
foreach {label dir} $::env(SOURCES) {
    foreach net {VDD VSS} {
        puts "ir: solving $net from $label"
        analyze_power_grid -net $net -vsrc $dir/$net.csv \
            -voltage_file $dir/$net.voltage.csv -error_file $dir/$net.errors.rpt
        puts "ir: solved $net from $label"
    }
}
