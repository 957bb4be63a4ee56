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
run_hook route_settings

# Extract the routed wires and hand them to the timer. A level that names
# eco_extractor rcx has OpenRCX extract them from a DEF (flow/scripts/rcx.tcl),
# as sign-off's timer reads them; the command is RCX of the Makefile.
proc extract_wires {spef} {
    global platform_dir eco_extractor tech_lef cell_lefs macros partitions views_dir rc_script
    if {[info exists eco_extractor] && $eco_extractor eq "rcx"} {
        set def [file rootname $spef].def
        write_def $def
        set lefs [concat [list $tech_lef] $cell_lefs [macro_lefs $macros]]
        foreach partition $partitions {
            lappend lefs $::env(BUILD_ROOT)/$partition/$views_dir/$partition.lef
        }
        set ::env(RCX_LEFS) $lefs
        set ::env(RCX_DEF) $def
        set ::env(RCX_RULES) $platform_dir/rcx_patterns.rules
        set ::env(RCX_RC) $rc_script
        set ::env(RCX_SPEF) $spef
        set log [file rootname $spef].log
        if {[catch {exec {*}$::env(RCX) $::env(FLOW_DIR)/scripts/rcx.tcl > $log 2>@1} message]} {
            error "eco: extraction failed, see $log: $message"
        }
        if {![file exists $spef] || [catch {exec grep -q {^rcx: wrote} $log}]} {
            error "eco: extraction wrote no $spef, see $log"
        }
        file delete $def
        read_spef $spef
        puts "eco: read OpenRCX's extraction, $spef"
    } else {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
        read_spef $spef
    }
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
proc pin_min_arrival {pin} {
    expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}
}

# Take hold buffers off the paths that miss setup, where hold keeps room
# without them
proc trim_hold_buffers {} {
    global eco_trim_hold_buffers eco_setup_margin eco_hold_margin
    if {[info exists eco_trim_hold_buffers] && $eco_trim_hold_buffers} {
        set trimmed 0
        for {set pass 1} {$pass <= 3} {incr pass} {
            set candidates {}
            foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $eco_setup_margin] {
                foreach pin [[$end path] pins] {
                    if {[regexp {^(hold\d+)/Y$} [get_full_name $pin] -> inst]} {
                        lappend candidates $inst
                    }
                }
            }
            set removed 0
            foreach inst [lsort -unique $candidates] {
                set output [get_pins -quiet $inst/Y]
                if {$output eq ""} {
                    continue
                }
                set delay [expr {[pin_min_arrival $output] - [pin_min_arrival [get_pins $inst/A]]}]
                if {[get_property $output slack_min] - $delay >= $eco_hold_margin + 6} {
                    remove_buffers $inst
                    incr removed
                }
            }
            puts "eco: pass $pass took $removed of [llength [lsort -unique $candidates]] hold buffers off paths that miss setup"
            incr trimmed $removed
            if {!$removed} {
                break
            }
        }
        report_wns -digits 1
        report_worst_slack -min -digits 1
    }
}

# Repair slew on the nets that come within the margin of the limit, and on
# no others. Nets from input ports are left out: their first cell already
# stands at the nearest row.
proc repair_slew_nets {limit margin} {
    set block [ord::get_db_block]
    set bound [expr {$limit * (100.0 - $margin) / 100.0}]
    set chosen {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [exact_pin [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            if {[get_property $pin slew_max] > $bound} {
                dict set chosen [$net getName] 1
                break
            }
        }
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $chosen [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    puts "eco: slew repair on [dict size $chosen] nets over $bound ps"
    repair_design -slew_margin $margin
    foreach net $held {
        $net setDoNotTouch 0
    }
}
proc exact_pin {inst_name pin_name} {
    get_pins [string map {[ \\[ ] \\]} $inst_name]/$pin_name
}

# Legalize the new and resized cells with the others locked, route again
# the nets whose cells or pins changed since the records were taken, save
# the database and extract it
proc route_changes {before pins_before} {
    global block out reports min_layer max_layer drt_iterations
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
        # From the third run, route the nets of the markers afresh, since a
        # via at a ring pin can keep its cut spacing fault through every pass.
        # The fourth also takes the nets of the ports within 1 um of a marker.
        if {$run >= 3} {
            set handle [open $reports/eco_violations.rpt]
            set text [read $handle]
            close $handle
            set nets {}
            foreach name [lsort -unique [regexp -all -inline {net:[^ \t\n]+} $text]] {
                set net [$block findNet [string range $name 4 end]]
                if {$net ne "NULL"} {
                    dict set nets [$net getName] $net
                }
            }
            if {$run >= 4} {
                set dbu [$block getDefUnits]
                foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
                    set reach [list [expr {($x0 - 1.0) * $dbu}] [expr {($y0 - 1.0) * $dbu}] [expr {($x1 + 1.0) * $dbu}] [expr {($y1 + 1.0) * $dbu}]]
                    foreach bterm [$block getBTerms] {
                        foreach pin [$bterm getBPins] {
                            foreach box [$pin getBoxes] {
                                if {[$box xMax] >= [lindex $reach 0] && [$box xMin] <= [lindex $reach 2] &&
                                        [$box yMax] >= [lindex $reach 1] && [$box yMin] <= [lindex $reach 3]} {
                                    set net [$bterm getNet]
                                    dict set nets [$net getName] $net
                                }
                            }
                        }
                    }
                }
            }
            global_route -start_incremental
            foreach net [dict values $nets] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                }
            }
            global_route -end_incremental
            puts "eco: [dict size $nets] nets at the markers routed afresh"
        }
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
}

# A second round mends hold alone where the routes of the first leave it
# missing, since the first round's repair pads on wires that it then routes
# again. A level may ask for more rounds (eco_rounds).
if {![info exists eco_rounds]} {
    set eco_rounds 2
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {$round > 1} {
        set trim_again [expr {[info exists eco_trim_again] && $eco_trim_again && [sta::worst_slack_cmd max] < 0}]
        set setup_again [expr {[info exists eco_setup_again_sequence] && [sta::worst_slack_cmd max] < 0}]
        if {[sta::worst_slack_cmd min] >= 0 && !$trim_again && !$setup_again} {
            break
        }
        puts "eco: round $round, hold again"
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

    if {$round == 1} {
        # Repair slew and capacitance with the scan enable free. Its case analysis
        # hides the enable tree from repair, and sign-off checks that tree's slews
        # in both modes (412 ps against 320 on the routed directory). A level may
        # leave this repair to the stages before detailed routing (eco_repair_design).
        if {![info exists eco_repair_design] || $eco_repair_design} {
            unset_case_analysis [get_ports scan_en]
            repair_design
            read_sdc $::env(SDC)
        }

        # Take hold buffers off the paths that miss setup where hold keeps room
        # without them. Hold repair pads on the tree stage's estimate, and on routed
        # wires some of that padding costs setup alone. A level asks for this
        # (eco_trim_hold_buffers).
        trim_hold_buffers

        # Repair slew on the nets near its limit alone, where a level asks
        # for it (eco_slew_margin, in percent of the limit)
        if {[info exists eco_slew_margin]} {
            repair_slew_nets $eco_slew_limit $eco_slew_margin
        }

        # Repair setup and hold where they miss. A level may leave setup to the
        # stages before detailed routing (eco_repair_setup).
        if {![info exists eco_repair_setup]} {
            set eco_repair_setup [expr {![info exists repair_setup] || $repair_setup}]
        }
        if {$eco_repair_setup && [sta::worst_slack_cmd max] < 0} {
            set setup_options {}
            if {[info exists eco_setup_sequence]} {
                lappend setup_options -sequence $eco_setup_sequence
            }
            repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp {*}$setup_options
        }
        if {[sta::worst_slack_cmd min] < 0} {
            repair_timing -hold -hold_margin $eco_hold_margin
        }
    } else {
        # Trim hold buffers again on the paths that the first round's routes
        # left missing setup, where a level asks for it (eco_trim_again)
        if {$trim_again} {
            trim_hold_buffers
        }

        # Mend setup again where the first round's routes left it missing,
        # by the moves that a level names (eco_setup_again_sequence)
        if {$setup_again} {
            puts "eco: round $round, setup again by $eco_setup_again_sequence"
            repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp -sequence $eco_setup_again_sequence
            report_wns -digits 1
        }

        # Mend the ends that miss, and pad no others, since padding every
        # end under the margin again costs setup on the bank. A level may
        # let this repair take setup slack that its own margins hold back
        # (eco_hold_allow_setup).
        set hold_options {}
        if {[info exists eco_hold_allow_setup] && $eco_hold_allow_setup} {
            lappend hold_options -allow_setup_violations
        }
        repair_timing -hold -hold_margin 1 {*}$hold_options
    }
    route_changes $before $pins_before
}

# Balance the hold of the input port paths against their setup, where a
# level asks for this (eco_port_hold_pad) and names the ports
# (eco_port_hold_ports), on the constraints read afresh as written, so that
# the budgets count from the reference register that the routed tree gives.
# First, on the paths from those ports that keep less than eco_port_setup ps
# of setup, hold buffers come out where the path keeps eco_port_hold_pad ps
# of hold without them. Then each path that keeps less than eco_port_hold_pad
# ps of hold gets buffers of the cell eco_port_hold_cell in series before its
# capture register, one at a time, while it keeps eco_port_setup ps of setup;
# a buffer that would take it below that comes out again. The new cells are
# legalized, the changed nets routed and the whole extracted again. The
# router moves some neighbouring port wires too, so the step runs twice, and
# then the constraints are read again with the level's own ECO settings for
# the threshold swaps that follow, which mend the setup that the new routes
# cost.
proc remove_pad {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}
proc balance_port_hold {step} {
    global block eco_port_hold_pad eco_port_hold_ports eco_port_hold_cell eco_port_setup
    read_sdc $::env(SDC)
    set pad_ports [get_ports $eco_port_hold_ports]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    set pins_before {}
    foreach net [$block getNets] {
        dict set pins_before [$net getName] [net_pins $net]
    }
    global_route -start_incremental

    # Hold buffers off the port paths short of setup
    set trimmed 0
    for {set pass 1} {$pass <= 6} {incr pass} {
        set candidates {}
        foreach end [find_timing_paths -from $pad_ports -path_delay max -group_path_count 10000 \
                -endpoint_path_count 1 -slack_max $eco_port_setup] {
            foreach pin [[$end path] pins] {
                if {[regexp {^(hold\d+|porthold_\d+_\d+)/Y$} [get_full_name $pin] -> inst]} {
                    lappend candidates $inst
                    break
                }
            }
        }
        set removed 0
        foreach inst [lsort -unique $candidates] {
            set output [get_pins -quiet $inst/Y]
            if {$output eq ""} {
                continue
            }
            set delay [expr {[pin_min_arrival $output] - [pin_min_arrival [get_pins $inst/A]]}]
            if {[get_property $output slack_min] - $delay >= $eco_port_hold_pad} {
                remove_buffers $inst
                incr removed
            }
        }
        incr trimmed $removed
        if {!$removed} {
            break
        }
    }

    # Hold buffers onto the port paths short of hold
    set dbu [$block getDefUnits]
    set padded 0
    set full {}
    for {set pass 1} {$pass <= 6} {incr pass} {
        set count 0
        set ends [find_timing_paths -from $pad_ports -path_delay min -group_path_count 10000 \
            -endpoint_path_count 1 -slack_max $eco_port_hold_pad]
        foreach end $ends {
            set data [get_property $end endpoint]
            if {[$data is_top_level_port]} {
                continue
            }
            set data_name [get_full_name $data]
            if {[dict exists $full $data_name]} {
                continue
            }
            set cell [$data instance]
            set inst [$block findInst [get_full_name $cell]]
            lassign [$inst getLocation] x y
            set name porthold_${step}_$padded
            insert_buffer -buffer_cell $eco_port_hold_cell -load_pins [list $data_name] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $name -net_name ${name}_net
            set pin_name [lindex [split $data_name /] end]
            set data [exact_pin [$inst getName] $pin_name]
            if {[get_property $data slack_max] < $eco_port_setup} {
                foreach iterm [[[$inst findITerm $pin_name] getNet] getITerms] {
                    if {[$iterm isOutputSignal]} {
                        remove_pad [$iterm getInst]
                    }
                }
                dict set full $data_name 1
            } else {
                incr padded
                incr count
            }
        }
        if {!$count} {
            break
        }
    }
    puts "eco: port hold step $step took $trimmed hold buffers off port paths short of setup and put $padded on\
        those under $eco_port_hold_pad ps of hold, [dict size $full] of them at their setup margin"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    if {$trimmed || $padded} {
        route_changes $before $pins_before
    } else {
        global_route -end_incremental
    }
}
if {[info exists eco_port_hold_pad]} {
    balance_port_hold 1
    balance_port_hold 2
    read_sdc $::env(SDC)
    source $::env(FLOW_DIR)/$::env(LEVEL)/eco.tcl
    report_wns -digits 1
    report_worst_slack -min -digits 1
}

# Swap the cells on the paths that still miss setup, registers too, to the
# fastest threshold of the same footprint, where a level asks for it
# (eco_fast_vt_swap). Each cell keeps its place and its wires. A cell whose
# pins hold less than the level's hold margin (eco_fast_vt_hold) keeps its
# threshold, and one that an input port drives less than the level's port
# margin (eco_fast_vt_port_hold). The scan enable is free meanwhile, so that
# the scan inputs' hold counts too.
proc fast_master {name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
        return ""
    }
    set master [[ord::get_db] findMaster ${stem}SL]
    if {$master eq "NULL"} {
        return ""
    }
    return $master
}
proc driven_by_input {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
    }
    return 0
}
if {[info exists eco_fast_vt_swap] && $eco_fast_vt_swap && [sta::worst_slack_cmd max] < 0} {
    if {![info exists eco_fast_vt_port_hold]} {
        set eco_fast_vt_port_hold $eco_fast_vt_hold
    }
    set swapped 0
    for {set pass 1} {$pass <= 4} {incr pass} {
        # Gather the cells on the paths that miss setup in the functional mode
        set candidates {}
        foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
            foreach pin [[$end path] pins] {
                set cell [$pin instance]
                set inst [$block findInst [get_full_name $cell]]
                if {$inst ne "NULL" && [fast_master [[$inst getMaster] getName]] ne ""} {
                    dict set candidates [$inst getName] [list $inst $cell]
                }
            }
        }

        # Judge their hold with the scan enable free, then swap
        unset_case_analysis [get_ports scan_en]
        set count 0
        foreach {name objects} $candidates {
            lassign $objects inst cell
            set margin $eco_fast_vt_hold
            if {[driven_by_input $inst]} {
                set margin $eco_fast_vt_port_hold
            }
            set held 0
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                if {[get_property $output slack_min] < $margin} {
                    set held 1
                }
            }
            if {!$held && ![$inst isDoNotTouch]} {
                replace_cell $cell [[fast_master [[$inst getMaster] getName]] getName]
                incr count
            }
        }
        set_case_analysis 0 [get_ports scan_en]
        puts "eco: pass $pass swapped $count of [dict size $candidates] cells on paths that miss setup to the fastest threshold"
        incr swapped $count
        if {!$count} {
            break
        }
    }
    report_wns -digits 1
    report_worst_slack -min -digits 1
    write_db $out/6_eco.odb
    extract_wires $out/reports/eco_after.spef
}

# Move the cells of input port paths that miss setup, or keep less than
# eco_port_setup ps, to the fastest threshold of their footprint, where a
# level asks for it: the capture register first, then the path's other cells
# from the register back to the port, until the path keeps the margin. A swap
# stands only where the register's input and the cell's outputs keep
# eco_port_hold ps of hold with the scan enable free, and is undone
# otherwise. The constraints are read afresh as written first: the reference
# register of the port budgets is chosen when they are read, and the ECO's
# changes move the mean. Each cell keeps its place and its wires.
proc hold_kept {cell data margin} {
    if {[get_property $data slack_min] < $margin} {
        return 0
    }
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output slack_min] < $margin} {
            return 0
        }
    }
    return 1
}
if {[info exists eco_port_setup]} {
    read_sdc $::env(SDC)
    set swapped 0
    set tried {}
    for {set pass 1} {$pass <= 4} {incr pass} {
        # Each path's pins from its end back to its start, the port
        set ends {}
        foreach end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $eco_port_setup] {
            set start [get_property $end startpoint]
            set finish [get_property $end endpoint]
            if {![$start is_top_level_port] || [$finish is_top_level_port]} {
                continue
            }
            set pins {}
            foreach pin [[$end path] pins] {
                if {$pin eq $start} {
                    break
                }
                lappend pins $pin
            }
            lappend ends $pins
        }
        set count 0
        foreach pins $ends {
            set data [lindex $pins 0]
            set cells {}
            foreach pin $pins {
                set cell [$pin instance]
                if {[lsearch -exact $cells $cell] < 0} {
                    lappend cells $cell
                }
            }
            foreach cell $cells {
                if {[get_property $data slack_max] >= $eco_port_setup} {
                    break
                }
                set name [get_full_name $cell]
                set inst [$block findInst $name]
                if {$inst eq "NULL" || [dict exists $tried $name] || [$inst isDoNotTouch]} {
                    continue
                }
                dict set tried $name 1
                set old [[$inst getMaster] getName]
                set master [fast_master $old]
                if {$master eq ""} {
                    continue
                }
                replace_cell $cell [$master getName]
                unset_case_analysis [get_ports scan_en]
                set kept [hold_kept $cell $data $eco_port_hold]
                set_case_analysis 0 [get_ports scan_en]
                if {$kept} {
                    incr count
                } else {
                    replace_cell $cell $old
                }
            }
        }
        puts "eco: pass $pass moved $count cells of [llength $ends] input paths short of setup to the fastest threshold"
        incr swapped $count
        if {!$count} {
            break
        }
    }
    if {$swapped} {
        write_db $out/6_eco.odb
        extract_wires $out/reports/eco_after.spef
    }
}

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
