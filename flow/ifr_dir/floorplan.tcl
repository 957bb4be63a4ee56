# Directory floorplan

source $::env(FLOW_DIR)/scripts/macros.tcl

# Die and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $tracks_script

# Macro columns
# West to east: two columns of half 0, then two of half 1, each a back-to-back
# pair two macros high. The channel inside each half's pair of columns holds
# its 16-way compare, and the middle channel the core queues that both halves
# feed. The logic band runs across the middle of the die between the macro
# rows, where the address pins of all sixteen macros face it and the channels
# meet without a detour around a column. The middle channel is as wide as the
# channels inside the halves: at three fifths of their width its mouth above
# the band overflowed at global route by one or two vertical tracks per gcell.
set macro_halo 2.0
set half0 [macros_of fakeram_256x128]
set half1 [lrange $half0 8 end]
set half0 [lrange $half0 0 7]
foreach inst [concat $half0 $half1] expected [concat [lrepeat 8 u_half0] [lrepeat 8 u_half1]] {
    if {![string match $expected.* [$inst getName]]} {
        error "floorplan: [$inst getName] is not a macro of $expected"
    }
}
set column_width [expr {2 * 16.72}]
# Leave half an M4 track spare for place_macro's shift of the mirrored row.
set band [expr {$die_height - 2 * 84.0 - 0.024}]
set channel_weights {2 4 4 4 2}
set free_width [expr {$die_width - 4 * $column_width}]
set weight_sum [tcl::mathop::+ {*}$channel_weights]
set channels [lmap weight $channel_weights {on_site [expr {$free_width * $weight / $weight_sum}]}]
puts "floorplan: channels [join $channels {, }] um between the macro columns"

set x 0.0
set columns [list [lrange $half0 0 3] [lrange $half0 4 7] [lrange $half1 0 3] [lrange $half1 4 7]]
foreach column $columns channel [lrange $channels 0 3] {
    set x [expr {$x + $channel}]
    place_macro_column $column $x 0 $band
    set x [expr {$x + $column_width}]
}

# Pins
# Core ports face the cores on the north edge, grouped by core in the order of
# the top's pins. Requests come from the top's
# region to the south, half 0 on the west and half 1 on the east, with the
# clock, reset, scan and register file ports between them.
set core_ports {}
for {set core 0} {$core < 4} {incr core} {
    lappend core_ports "core_valid\[$core\]" "core_ready\[$core\]"
    for {set bit 0} {$bit < 48} {incr bit} {
        lappend core_ports "core_payload\[[expr {48 * $core + $bit}]\]"
    }
}
set half0_ports [ports_in_order {h0_*}]
set half1_ports [ports_in_order {h1_*}]
set shared_ports [ports_in_order {clk rst_n scan_en scan_in scan_out core_enable count_* inj_*}]

# Keep the pins off the macro columns, over the channels. A pin over a macro
# can be reached only straight down M5 over it, and global route ran some 50
# such port nets along the die edge on M4 instead, where the macros leave no
# track.
set dbu [[ord::get_db_block] getDefUnits]
set over_macros {}
foreach inst [concat $half0 $half1] {
    set box [$inst getBBox]
    lappend over_macros [list [expr {double([$box xMin]) / $dbu - 0.5}] [expr {double([$box xMax]) / $dbu + 0.5}]]
}
# The south pins also keep off the span of the top's keep-out below the
# directory, where the top has no wires below M7, so its wires to such pins
# crowded the 6.8 um between the keep-out and the directory.
set south_avoid [concat $over_macros [list [list [expr {[lindex $keepout_span 0] - 1.0}] [expr {[lindex $keepout_span 1] + 1.0}]]]]
set third [expr {$die_width / 3}]
place_edge_pins $core_ports north M5 1.0 [expr {$die_width - 1.0}] $over_macros
place_edge_pins $half0_ports south M5 1.0 [expr {$third - 0.5}] $south_avoid
place_edge_pins $shared_ports south M5 [expr {$third + 0.5}] [expr {2 * $third - 0.5}] $south_avoid
place_edge_pins $half1_ports south M5 [expr {2 * $third + 0.5}] [expr {$die_width - 1.0}] $south_avoid
check_pins

# Tap cells
set tap_distance 25
