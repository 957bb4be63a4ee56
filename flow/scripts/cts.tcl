# Clock tree stage

source $::env(FLOW_DIR)/scripts/load.tcl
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
source $::env(FLOW_DIR)/$::env(LEVEL)/cts.tcl

# Pin places and clock roots. A root is traced through tree buffers and
# inverters alone, and is empty behind a gate.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc tree_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Take the SRAM clock pins off the tree builder's nets. On one tree with the
# registers it clocks them as a macro group well ahead of the flops; they
# are hung on the nearest register leaf once the tree stands.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $macros [[$inst getMaster] getName]] < 0} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts: SRAM [$inst getName] has no clock"
    }
    lappend srams [list $pin [tree_root $net]]
    $pin disconnect
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# Build the tree
puts "cts: building the tree with $cts_buffers, skew at most $cts_max_skew ps"
set cts_options {}
run_hook cts
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr none {*}$cts_options

# Give each SRAM a leaf buffer of its own, a copy of the leaf buffer of the
# nearest register that its own clock net feeds through tree buffers alone,
# driven from that buffer's input. Hung straight on a register leaf, three
# SRAMs and their wire loaded one bank leaf by 80 ps. A leaf behind a clock
# gate would clock the SRAM only while that gate is open.
set leaves {}
set roots {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
        continue
    }
    set net [$clock_pin getNet]
    if {![dict exists $roots [$net getName]]} {
        dict set roots [$net getName] [tree_root $net]
    }
    dict lappend leaves [dict get $roots [$net getName]] [concat [pin_centre $clock_pin] [list $net]]
}
set dbu [$block getDefUnits]
set count 0
foreach entry $srams {
    lassign $entry pin root
    lassign [pin_centre $pin] px py
    set best ""
    set best_distance 1e18
    if {![dict exists $leaves $root]} {
        error "cts: no register is clocked straight from $root"
    }
    foreach leaf [dict get $leaves $root] {
        lassign $leaf lx ly net
        set distance [expr {abs($lx - $px) + abs($ly - $py)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }

    # Find the leaf's driver and the net above it
    set driver ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "cts: leaf [$best getName] has no tree buffer"
    }
    set parent [[$driver findITerm A] getNet]

    # Place the copy beside the SRAM's clock pin, outside the macro
    set sram [$pin getInst]
    set box [$sram getBBox]
    set x [expr {$px - [$box xMin] < [$box xMax] - $px ? [$box xMin] - $dbu : [$box xMax] + $dbu}]
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_sram_$count]
    $buffer setLocation $x $py
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "cts: %s on its own %s from %s" [$sram getName] [[$driver getMaster] getName] [$parent getName]]
    incr count
}
global_connect

# Constraints again, now against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -digits 1

# Drive each partition's clock pin early by its stated insertion delay, the
# mean arrival at its registers, against the mean arrival at this level's own
# registers. The tree builder balances a partition's latest register (the
# max_clock_tree_path of its views), which leaves the partitions' registers
# well ahead of the top's registers that face them. Buffers in series before
# the clock pin make up the difference.
proc nominal_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set sum 0.0
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            error "cts: no clock reaches [get_full_name $pin]"
        }
        set sum [expr {$sum + [sta::time_sta_ui [$path arrival]]}]
    }
    return [expr {$sum / 2}]
}
set partition_insts {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $partitions [[$inst getMaster] getName]] >= 0} {
        lappend partition_insts $inst
    }
}
if {[llength $partition_insts]} {
    report_worst_slack -max -digits 1
    set skip [concat $macros $partitions]
    set sum 0.0
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $skip} {
            continue
        }
        set sum [expr {$sum + [nominal_arrival $pin]}]
        incr count
    }
    set register_mean [expr {$sum / $count}]
    puts [format "cts: mean arrival at the %d registers of this level %.1f ps" $count $register_mean]
    foreach inst $partition_insts {
        set partition [[$inst getMaster] getName]
        set handle [open $::env(BUILD_ROOT)/$partition/abstract/$partition.$corner.insertion]
        set insertion [string trim [read $handle]]
        close $handle
        set name [$inst getName]
        set target [expr {$register_mean - $insertion}]
        if {[info exists partition_clock_offset] && [dict exists $partition_clock_offset $partition]} {
            set target [expr {$target + [dict get $partition_clock_offset $partition]}]
        }
        set added 0
        while {1} {
            set arrival [nominal_arrival [get_pins $name/clk]]
            if {$target - $arrival < $partition_delay_step / 2 || $added >= 12} {
                break
            }
            set net [[$inst findITerm clk] getNet]
            set driver_location {}
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [pin_centre $iterm] dx dy
                    set driver_location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
                }
            }
            set buffer [insert_buffer -buffer_cell $partition_delay_buffer -load_pins [list $name/clk] \
                -location $driver_location -buffer_name clkdelay_${name}_$added -net_name clkdelay_${name}_$added]
            [[$inst findITerm clk] getNet] setSigType CLOCK
            incr added
            estimate_parasitics -placement

            # Past the aim, try the faster buffers for this last step, and none,
            # and keep whichever leaves the pin nearest the aim
            set after [nominal_arrival [get_pins $name/clk]]
            if {$after > $target} {
                set pin [$inst findITerm clk]
                set delay_net [$pin getNet]
                foreach iterm [$delay_net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set delay_buffer [$iterm getInst]
                    }
                }
                set best_cell [[$delay_buffer getMaster] getName]
                set best_error [expr {abs($after - $target)}]
                if {[info exists partition_delay_fast_buffers]} {
                    foreach cell $partition_delay_fast_buffers {
                        $delay_buffer swapMaster [[ord::get_db] findMaster $cell]
                        estimate_parasitics -placement
                        set trial [nominal_arrival [get_pins $name/clk]]
                        if {abs($trial - $target) < $best_error} {
                            set best_error [expr {abs($trial - $target)}]
                            set best_cell $cell
                        }
                    }
                    $delay_buffer swapMaster [[ord::get_db] findMaster $best_cell]
                }
                if {abs($arrival - $target) < $best_error} {
                    set source [[$delay_buffer findITerm A] getNet]
                    $pin disconnect
                    $pin connect $source
                    odb::dbInst_destroy $delay_buffer
                    odb::dbNet_destroy $delay_net
                    incr added -1
                }
                estimate_parasitics -placement
                break
            }
        }
        set arrival [nominal_arrival [get_pins $name/clk]]
        puts [format "cts: %s clock pin at %.1f ps after %d delay buffers, aim %.1f ps (insertion %.1f ps)" \
            $name $arrival $added $target $insertion]
    }
}
# Skew on purpose, where a level names it. Registers named early move to a
# buffer of their own, driven from the tree level whose arrival lets them
# reach the mean arrival less the given amount. Registers named late get
# delay buffers ahead of their clock gates until their mean arrival reaches
# the level's mean plus the given amount.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc exact_pin {inst_name pin_name} {
    get_pins [string map {[ \\[ ] \\]} $inst_name]/$pin_name
}
proc mean_pin_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [nominal_arrival $pin]}]
    }
    return [expr {$sum / [llength $pins]}]
}
if {[info exists early_clock_registers] && [llength $early_clock_registers]} {
    if {![info exists register_mean]} {
        error "cts: skew on purpose needs the mean arrival of the level's registers"
    }
    set target [expr {$register_mean - $early_clock_ps}]
    set groups {}
    foreach cell [get_cells $early_clock_registers] {
        set inst [$block findInst [get_full_name $cell]]
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set count 0
    foreach {leaf insts} $groups {
        set pins [lmap inst $insts {exact_pin [$inst getName] CLK}]
        set before [mean_pin_arrival $pins]

        # Walk up the tree to the last net early enough for one more buffer
        set net [$block findNet $leaf]
        set source ""
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                break
            }
            set driver_inst [$driver getInst]
            set master_name [[$driver_inst getMaster] getName]
            if {![string match BUF* $master_name]} {
                break
            }
            set input [$driver_inst findITerm A]
            set net [$input getNet]
            set arrival [nominal_arrival [exact_pin [$driver_inst getName] A]]
            if {$arrival + $early_clock_buffer_ps <= $target} {
                set source $net
                break
            }
        }
        if {$source eq ""} {
            error "cts: no tree level early enough for [[lindex $insts 0] getName]"
        }

        # Place the buffer at the registers' centre and move them onto it
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
            lassign [pin_centre [$inst findITerm CLK]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $early_clock_buffer] clkbuf_early_$count]
        $buffer setLocation [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
        $buffer setPlacementStatus PLACED
        set early_net [odb::dbNet_create $block clknet_early_$count]
        $early_net setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $early_net
        foreach inst $insts {
            set pin [$inst findITerm CLK]
            $pin disconnect
            $pin connect $early_net
        }
        global_connect
        estimate_parasitics -placement
        puts [format "cts: %d registers on %s from %s, %.1f ps before %.1f ps, aim %.1f ps" \
            [llength $insts] [$buffer getName] [$source getName] [mean_pin_arrival $pins] $before $target]
        incr count
    }
}
if {[info exists late_clock_registers] && [llength $late_clock_registers]} {
    set target [expr {$register_mean + $late_clock_ps}]
    set gates {}
    foreach cell [get_cells $late_clock_registers] {
        set net [[[$block findInst [get_full_name $cell]] findITerm CLK] getNet]
        for {set depth 0} {$depth < 32} {incr depth} {
            set driver [net_driver $net]
            if {$driver eq ""} {
                error "cts: no clock gate drives [get_full_name $cell]"
            }
            set driver_inst [$driver getInst]
            if {[string match ICG* [[$driver_inst getMaster] getName]]} {
                dict lappend gates [$driver_inst getName] [exact_pin [get_full_name $cell] CLK]
                break
            }
            set net [[$driver_inst findITerm A] getNet]
        }
    }
    set added 0
    foreach {gate pins} $gates {
        set before [mean_pin_arrival $pins]
        set count 0
        while {$count < 6} {
            set arrival [mean_pin_arrival $pins]
            if {$target - $arrival < $partition_delay_step / 2} {
                break
            }
            set net [[[$block findInst $gate] findITerm CLK] getNet]
            lassign [pin_centre [net_driver $net]] dx dy
            set label [regsub -all {[^A-Za-z0-9_]} $gate _]
            insert_buffer -buffer_cell $partition_delay_buffer -load_pins [exact_pin $gate CLK] \
                -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]] \
                -buffer_name clkdelay_${label}_$count -net_name clkdelay_${label}_$count
            [[[$block findInst $gate] findITerm CLK] getNet] setSigType CLOCK
            incr count
            estimate_parasitics -placement
        }
        incr added $count
        if {$count} {
            puts [format "cts: %s, %d registers, %.1f ps to %.1f ps after %d delay buffers" \
                $gate [llength $pins] $before [mean_pin_arrival $pins] $count]
        }
    }
    puts [format "cts: %d delay buffers ahead of %d clock gates, aim %.1f ps" $added [dict size $gates] $target]
}

puts "cts: after the tree"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair slew and capacitance, then setup at the slow corner and hold at both
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement

# Report the insertion delay and timing
set insertion [mean_clock_arrival clk $corner]
puts [format "cts: insertion delay %.1f ps at %s" $insertion $corner]
set latency [open $out/insertion.txt w]
puts $latency [format "%s %.1f" $corner $insertion]
close $latency
puts "cts: after repair"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/cts_hold.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.rpt
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

# Save
write_db $out/4_cts.odb
