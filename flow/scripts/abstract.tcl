# Partition abstract

source $::env(FLOW_DIR)/scripts/load.tcl
set out $::env(ABSTRACT_DIR)
file mkdir $out
read_db $::env(IN_DB)

# Obstruct every layer that the partition uses, with its pins cut out
set lef $out/$::env(LEVEL).lef
write_abstract_lef -bloat_occupied_layers $lef

# Clip the obstructions to the die. Written as they come, they stand
# 0.023 um past its south and north edges, under the pins there, so that
# every top wire to the directory's south pins touches them and the top's
# router reads each as a short.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
#
# Keep the supply pins on the top layer alone, where the top's grid meets
# them, and turn their shapes below into obstructions. The standard cell
# rails on M1 and M2, as pins of a block with none of its vias, took each
# partition's current through the rails alone in the top's drop analysis,
# which then read some seven times the drop that it reads with the rails
# left out.
set handle [open $lef]
set lines [split [read $handle] "\n"]
close $handle
set clipped 0
set in_obs 0
set supply_pin 0
set pin_layer ""
set moved {}
set kept {}
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set supply_pin [expr {$pin in {VDD VSS}}]
    } elseif {$supply_pin && [regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
        set supply_pin 0
    }
    if {$supply_pin} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> pin_layer]} {
            if {$pin_layer ne $max_layer} {
                continue
            }
        } elseif {$pin_layer ne "" && $pin_layer ne $max_layer && [regexp {^\s*RECT\s} $line]} {
            dict lappend moved $pin_layer [string trim $line]
            continue
        } elseif {[regexp {^\s*END\s*$} $line]} {
            set pin_layer ""
        }
    }
    lappend kept $line
}
set lines {}
foreach line $kept {
    lappend lines $line
    if {[regexp {^\s*OBS\s*$} $line]} {
        dict for {layer rects} $moved {
            lappend lines "    LAYER $layer ;"
            foreach rect $rects {
                lappend lines "      $rect"
            }
        }
    }
}
puts "abstract: supply pin shapes below $max_layer made obstructions on [join [dict keys $moved] {, }]"

# Cut each supply strap on the top layer into pin shapes of about one
# pitch of the top's M6 straps. The top's drop analysis feeds a block's
# current in at the middle of each of its pin shapes: with straps the
# partition's full height, a bank's 100 mW would enter at one row of M5 to
# M6 vias across its middle, far below the supply, where shapes cut so
# spread it over the whole strap.
set segment_um 10.8
set cut {}
set pieces 0
set supply_pin 0
set pin_layer ""
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set supply_pin [expr {$pin in {VDD VSS}}]
    } elseif {$supply_pin && [regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
        set supply_pin 0
    }
    if {$supply_pin && [regexp {^\s*LAYER\s+(\S+)} $line -> pin_layer]} {
        lappend cut $line
        continue
    }
    if {$supply_pin && $pin_layer eq $max_layer
        && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        set vertical [expr {$y1 - $y0 > $x1 - $x0}]
        set start [expr {round(($vertical ? $y0 : $x0) * $dbu)}]
        set end [expr {round(($vertical ? $y1 : $x1) * $dbu)}]
        set count [expr {max(1, int(round(double($end - $start) / ($segment_um * $dbu))))}]
        for {set i 0} {$i < $count} {incr i} {
            set from [expr {double($start + ($end - $start) * $i / $count) / $dbu}]
            set to [expr {double($start + ($end - $start) * ($i + 1) / $count) / $dbu}]
            if {$vertical} {
                set box [list $x0 $from $x1 $to]
            } else {
                set box [list $from $y0 $to $y1]
            }
            lappend cut "$head[join [lmap value $box {format %.3f $value}] { }]$tail"
            incr pieces
        }
        continue
    }
    lappend cut $line
}
set lines $cut
puts "abstract: supply straps on $max_layer cut into $pieces pin shapes of about $segment_um um"
set result {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    }
    if {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x0 y0 x1 y1 tail]} {
        if {$x0 < 0 || $y0 < 0 || $x1 > $width || $y1 > $height} {
            set box [list [expr {max($x0, 0.0)}] [expr {max($y0, 0.0)}] [expr {min($x1, $width)}] [expr {min($y1, $height)}]]
            set line "$head[join [lmap value $box {format %.3f $value}] { }]$tail"
            incr clipped
        }
    }
    lappend result $line
}
set handle [open $lef w]
puts -nonewline $handle [join $result "\n"]
close $handle
puts "abstract: $clipped obstructions clipped to the die"
write_verilog $out/$::env(LEVEL).v
puts "abstract: wrote $out/$::env(LEVEL).lef"
