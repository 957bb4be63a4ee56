# ECO stage on the routed database

source $::env(FLOW_DIR)/scripts/load.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $::env(IN_DB)

# Constraints against the built tree, on extracted wires
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $rc_script
set_dont_use $layout_dont_use
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl
if {[file exists $::env(FLOW_DIR)/$::env(LEVEL)/eco.tcl]} {
    source $::env(FLOW_DIR)/$::env(LEVEL)/eco.tcl
}

# Extract the routed wires and hand them to the timer
proc extract_wires {spef} {
    global platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}
extract_wires $out/reports/eco_before.spef
puts "eco: routed timing before the ECO"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair what misses on the extracted wires. Cells that repair leaves alone
# are locked while new and resized ones are legalized, and only the nets
# whose pins changed or moved are routed again.
set block [ord::get_db_block]
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    return [lsort $pins]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins_before {}
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}
global_route -start_incremental

# Repair slew and capacitance with the scan enable free. Its case analysis
# hides the enable tree from repair, and sign-off checks that tree's slews
# in both modes (412 ps against 320 on the routed directory). A level may
# leave this repair to the stages before detailed routing (eco_repair_design).
if {![info exists eco_repair_design] || $eco_repair_design} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    read_sdc $::env(SDC)
}

# Repair setup and hold where they miss. A level may leave setup to the
# stages before detailed routing (eco_repair_setup).
if {![info exists eco_repair_setup]} {
    set eco_repair_setup [expr {![info exists repair_setup] || $repair_setup}]
}
if {$eco_repair_setup && [sta::worst_slack_cmd max] < 0} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
}
if {[sta::worst_slack_cmd min] < 0} {
    repair_timing -hold -hold_margin $eco_hold_margin
}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
            [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        lappend locked $inst
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Tear up the wires of every net on a new, resized or moved cell, and of
# every net whose pins changed, as where a buffer was removed
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set touched $name $net
        }
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental

# Route the torn nets in detail
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $reports/eco_violations.rpt -droute_end_iter $drt_iterations -verbose 1
set violations [detailed_route_num_drvs]
puts "eco: $violations router violations"
for {set run 2} {$violations && $run <= 4} {incr run} {
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -output_drc $reports/eco_violations.rpt -droute_end_iter $drt_iterations -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: $violations router violations after run $run"
}

# Save before extraction, which drops the router's patches, and stop the
# flow on a violation
write_db $out/6_eco.odb
if {$violations} {
    error "eco: $violations router violations left"
}
extract_wires $out/reports/eco_after.spef

# Report the limits with the scan enable free, then routed timing at both corners
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/eco_limits_scan.rpt
read_sdc $::env(SDC)
puts "eco: routed timing after the ECO"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_limits.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
