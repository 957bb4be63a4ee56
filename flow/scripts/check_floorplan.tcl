# Floorplan and scan check

source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(IN_DB)
set level $::env(LEVEL)
set stage $::env(STAGE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set failures 0

# Record one finding
proc fail {text} {
    global failures
    puts "check: FAIL $text"
    incr failures
}

# Edge of the die that a box touches, or none
proc edge_of {box} {
    global die dbu
    if {[$box xMin] <= [$die xMin]} {return west}
    if {[$box xMax] >= [$die xMax]} {return east}
    if {[$box yMin] <= [$die yMin]} {return south}
    if {[$box yMax] >= [$die yMax]} {return north}
    return none
}

# Pin sides, from the interface and microarchitecture pages
switch $level {
    ifr_bank {
        set sides {* east}
        set pin_layers {M4}
    }
    ifr_dir {
        set sides {core_valid* north core_ready* north core_payload* north * south}
        set pin_layers {M5}
    }
    canterbury_ifr {
        set sides {
            ring_e_in_* west ring_w_out_* west ack_e_in_* west ack_w_out_* west
            ring_w_in_* east ring_e_out_* east ack_w_in_* east ack_e_out_* east
            core* north * south
        }
        set pin_layers {M5 M6 M7}
    }
}
set pins 0
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_layers $name [[$box getTechLayer] getName] 1
            }
        }
        continue
    }
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            break
        }
    }
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "port $name has no pin"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[edge_of $box] ne $side} {
                fail "port $name lies on the [edge_of $box] edge, not the $side edge"
            }
            if {$layer ni $pin_layers} {
                fail "port $name is on $layer, not on [join $pin_layers {, }]"
            }
        }
    }
    incr pins
}
puts "check: $pins ports on their edges and layers"

# Supply pins: a partition's M5 straps are its pins, the top's M9 straps
if {$stage eq "place"} {
    set supply_layer [expr {$level eq "canterbury_ifr" ? "M9" : "M5"}]
    foreach net {VDD VSS} {
        if {![dict exists $supply_layers $net $supply_layer]} {
            fail "$net has no pin on $supply_layer"
        }
        if {[dict exists $supply_layers $net]} {
            puts "check: $net pins on [join [dict keys [dict get $supply_layers $net]] {, }]"
        }
    }
}

# Placement: every instance placed
if {$stage eq "place"} {
    set unplaced 0
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    if {$unplaced} {
        fail "$unplaced instances are not placed"
    }
}

# Area that two boxes share, in square database units
proc shared_area {a b} {
    set width [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$width <= 0 || $height <= 0} {
        return 0
    }
    return [expr {double($width) * $height}]
}

# Macros and partitions: inside the die, apart, and facing logic on their pin side
set hard {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend hard $inst
    }
}
foreach inst $hard {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "[$inst getName] lies outside the die"
    }
    foreach other $hard {
        if {$other ne $inst && [shared_area $box [$other getBBox]] > 0} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}
foreach inst $hard {
    set master [[$inst getMaster] getName]
    if {![string match fakeram* $master]} {
        continue
    }
    # The LEF pins are on the left edge: R0 and MX face west, MY and R180 east.
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set probe [expr {round(1.0 * $dbu)}]
    if {$orient in {R0 MX}} {
        set x [expr {[$box xMin] - $probe}]
    } elseif {$orient in {MY R180}} {
        set x [expr {[$box xMax] + $probe}]
    } else {
        fail "[$inst getName] is turned $orient"
        continue
    }
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < [$die xMin] || $x > [$die xMax]} {
        fail "[$inst getName] faces the die edge"
        continue
    }
    foreach other $hard {
        set other_box [$other getBBox]
        if {$x >= [$other_box xMin] && $x <= [$other_box xMax] && $y >= [$other_box yMin] && $y <= [$other_box yMax]} {
            fail "[$inst getName] faces [$other getName] across no channel"
        }
    }
}
puts "check: [llength $hard] macros and partitions inside the die and apart"

# Utilization: 63% of the core at the floorplan, counting cells, taps and macros
if {$stage eq "floorplan" && $level ne "canterbury_ifr"} {
    set core [$block getCoreArea]
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
    if {abs($utilization - 63.0) > 1.0} {
        fail [format "starting utilization %.1f%%, not 63%%" $utilization]
    }
    puts [format "check: starting utilization %.1f%% of the core" $utilization]
}

# Top: aspect, partition places, channels and keep-out
if {$level eq "canterbury_ifr"} {
    set aspect [expr {$die_width / $die_height}]
    if {abs($aspect - 1.5) > 0.001} {
        fail [format "die aspect %.4f, not 1.5" $aspect]
    }
    set keep_x [expr {0.6 * $die_width}]
    set keep_y [expr {0.4 * $die_height}]
    set keep [odb::Rect [expr {round(($keep_x - 20) * $dbu)}] [expr {round(($keep_y - 20) * $dbu)}] \
        [expr {round(($keep_x + 20) * $dbu)}] [expr {round(($keep_y + 20) * $dbu)}]]
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && [shared_area $keep [$inst getBBox]] > 0} {
            fail "[$inst getName] lies in the keep-out"
        }
    }
    set low_layers {M1 M2 M3 M4 M5 M6}
    foreach layer $low_layers {
        set found 0
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= [$keep xMin] && [$box yMin] <= [$keep yMin] \
                    && [$box xMax] >= [$keep xMax] && [$box yMax] >= [$keep yMax]} {
                set found 1
            }
        }
        if {!$found} {
            fail "no $layer routing obstruction covers the keep-out"
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$box getTechLayer] getName]
                }
                if {$layer in $low_layers && [$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] \
                        && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
                    fail "[$net getName] has a $layer supply shape in the keep-out"
                }
            }
        }
    }
    puts "check: keep-out clear of cells and of supply shapes below M7"

    # Banks in the corners, the directory at the north edge between the north banks
    set banks {}
    set directory {}
    foreach inst $hard {
        switch [[$inst getMaster] getName] {
            ifr_bank {lappend banks $inst}
            ifr_dir {lappend directory $inst}
        }
    }
    foreach bank $banks {
        set box [$bank getBBox]
        # place_macro may move a mirrored block by part of a track to keep its pins on the tracks.
        set slack [expr {round(0.1 * $dbu)}]
        set west [expr {abs([$box xMin] - [$die xMin]) <= $slack}]
        set east [expr {abs([$box xMax] - [$die xMax]) <= $slack}]
        set south [expr {abs([$box yMin] - [$die yMin]) <= $slack}]
        set north [expr {abs([$box yMax] - [$die yMax]) <= $slack}]
        if {!($west || $east) || !($south || $north)} {
            fail "[$bank getName] is not in a corner"
        }
        set expected [expr {$west ? ($south ? "R0" : "MX") : ($south ? "MY" : "R180")}]
        if {[$bank getOrient] ne $expected} {
            fail "[$bank getName] is turned [$bank getOrient], so its ports do not face the middle"
        }
    }
    set box [[lindex $directory 0] getBBox]
    if {abs([$box yMax] - [$die yMax]) > round(0.1 * $dbu) || [$box yMin] <= [$keep yMax]} {
        fail "the directory is not at the north edge above the keep-out"
    }
    set gaps {}
    foreach inst $hard {
        foreach other $hard {
            set a [$inst getBBox]
            set b [$other getBBox]
            if {[$a xMax] <= [$b xMin] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
                lappend gaps [expr {double([$b xMin] - [$a xMax]) / $dbu}]
            }
            if {[$a yMax] <= [$b yMin] && [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax]} {
                lappend gaps [expr {double([$b yMin] - [$a yMax]) / $dbu}]
            }
        }
    }
    foreach gap $gaps {
        if {$gap > 12.0 && $gap < 100.0} {
            fail [format "a channel between partitions is %.3f um wide" $gap]
        }
    }
    puts [format "check: die %.2f x %.2f um, channels up to %.3f um" $die_width $die_height \
        [tcl::mathfunc::max {*}[lmap gap $gaps {expr {$gap < 100.0 ? $gap : 0}}]]]
}

# Scan chains: walk each from its scan_in bit to its scan_out bit
if {$stage ne "place"} {
    if {$failures} {
        puts "check: $failures findings"
        exit 1
    }
    puts "check: floorplan passes"
    exit 0
}
source $::env(FLOW_DIR)/scripts/scan.tcl

# Scan flops whose SI, and ports that, a net reaches through buffers and inverters
proc chain_reach {net} {
    set flops {}
    set ports {}
    set seen {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {$pin eq "SI" && [string match SDFH* $master]} {
                lappend flops $inst
            } elseif {$pin eq "A" && [regexp {^(BUF|INV)} $master]} {
                lappend frontier [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list $flops $ports]
}

set on_chain {}
foreach chain $scan_chains {
    lassign $chain clock bits
    foreach bit $bits {
        set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
        set length 0
        set last ""
        while 1 {
            lassign [chain_reach $net] flops ports
            if {[llength $flops] > 1} {
                fail "chain $bit forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
                break
            }
            if {![llength $flops]} {
                break
            }
            set next [lindex $flops 0]
            if {[dict exists $on_chain [$next getName]]} {
                fail "[$next getName] is on two chains"
                break
            }
            dict set on_chain [$next getName] $bit
            if {[scan_clock_root [$next findITerm CLK]] ne $clock} {
                fail "[$next getName] on chain $bit is not clocked by $clock"
            }
            set last $next
            incr length
            set net [[$next findITerm QN] getNet]
        }
        if {$last eq "" || [string match $sync_pattern [$last getName]]} {
            fail "chain $bit is empty or ends on a synchronizer's first stage"
            continue
        }
        if {"scan_out\[$bit\]" ni $ports} {
            fail "chain $bit does not reach scan_out\[$bit\]"
        }
        puts "check: chain $bit on $clock, $length flops"
    }
}
set flops 0
set off_chain {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $on_chain [$inst getName]]} {
            lappend off_chain [$inst getName]
        }
    } elseif {[regexp {^DFF} [[$inst getMaster] getName]]} {
        fail "[$inst getName] is not a scan flop"
    }
}
if {[llength $off_chain]} {
    fail "[llength $off_chain] scan flops are on no chain, such as [lrange $off_chain 0 4]"
}
puts "check: [dict size $on_chain] of $flops scan flops on chains"

if {$failures} {
    puts "check: $failures findings"
    exit 1
}
puts "check: floorplan and scan pass"
