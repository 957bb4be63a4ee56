# Partition abstract

source $::env(FLOW_DIR)/scripts/load.tcl
set out $::env(ABSTRACT_DIR)
file mkdir $out
read_db $::env(IN_DB)

# Obstruct every layer that the partition uses, with its pins cut out
set lef $out/$::env(LEVEL).lef
write_abstract_lef -bloat_occupied_layers $lef

# Clip the obstructions to the die. They stood 0.023 um past its south and
# north edges, under the pins there, so that every top wire to the
# directory's south pins touched them: 146 of the 187 router violations of
# the first routed top (run 36) were such shorts.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set handle [open $lef]
set lines [split [read $handle] "\n"]
close $handle
set clipped 0
set in_obs 0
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
