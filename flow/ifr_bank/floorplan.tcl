# Bank floorplan

source $::env(FLOW_DIR)/scripts/macros.tcl

# Die and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $tracks_script
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Data macros
# The eight data macros stand in one row across the die as four face-to-face
# pairs, one for each 128-bit slice: the way 0 macro of a slice faces east
# and its way 1 macro west, across a channel that holds both macros' pins.
# Each lane reads both ways of its slice and writes the same word to both,
# so a slice's wires stay in its channel, and the wires that join the slices
# run above and below the row, where M2 and M4 are free. The channels open
# at both ends, so that their wires can leave in both directions and climb
# to M5 over the macros. The row stands low, and the logic above it holds
# the ports, the queues and the control.
set macro_halo 2.0
set data_macros [macros_of fakeram_256x128]
set side_macros [macros_of fakeram_256x64]
if {[llength $data_macros] != 8 || [llength $side_macros] != 4} {
    error "floorplan: expected 8 data and 4 check and tag macros, found [llength $data_macros] and [llength $side_macros]"
}
set macro_width [expr {double([[[lindex $data_macros 0] getMaster] getWidth]) / $dbu}]
set data_height [expr {double([[[lindex $data_macros 0] getMaster] getHeight]) / $dbu}]
set side_height [expr {double([[[lindex $side_macros 0] getMaster] getHeight]) / $dbu}]
# The east channels, nearest the ports, are the busiest, so the channels
# widen from west to east.
set row_bottom 24.0
set free_width [expr {$die_width - 8 * $macro_width}]
set channel_weights {0.92 1.0 1.0 1.08}
set channels {}
set x 0.0
for {set slice 0} {$slice < 4} {incr slice} {
    set way0 [macro_named $data_macros "u_data${slice}?u_ram"]
    set way1 [macro_named $data_macros "u_data[expr {$slice + 4}]?u_ram"]
    set channel [on_site [expr {$free_width * [lindex $channel_weights $slice] / 4}]]
    lappend channels [format %.3f $channel]
    place_macro -macro_name [$way0 getName] -location [list $x $row_bottom] -orientation MY
    set x [expr {$x + $macro_width + $channel}]
    place_macro -macro_name [$way1 getName] -location [list $x $row_bottom] -orientation R0
    set x [expr {$x + $macro_width}]
}
puts [format "floorplan: data row of four slice pairs at y %.1f um, channels %s um" $row_bottom [join $channels {, }]]

# Check-bit and tag macros
# Two face-to-face pairs along the north edge, west of the ports
set north [expr {$die_height - $side_height}]
set side_channel 8.0
set x 12.0
foreach pair {{u_check0 u_check1} {u_tag0 u_tag1}} {
    lassign $pair west east
    place_macro -macro_name [[macro_named $side_macros "${west}?u_ram"] getName] -location [list $x $north] -orientation R180
    set x [expr {$x + $macro_width + $side_channel}]
    place_macro -macro_name [[macro_named $side_macros "${east}?u_ram"] getName] -location [list $x $north] -orientation MX
    set x [expr {$x + $macro_width + 20.0}]
}

# Pins
# All ports face the top's crossbar on the east edge, above the data row and
# next to the channel between the north and south banks, which the north
# banks' mirroring keeps in the middle of the die. Completions, credits and
# debug results lie nearest the channel, because the top's tracker is their
# only reader and the far north bank has its longest wire there.
set request_ports [ports_in_order {in_valid in_op in_set in_tag in_id in_mask in_data}]
set result_ports [ports_in_order {
    clk rst_n scan_en scan_in scan_out inj_* count_ce count_ue count_tag
    dbg_valid dbg_status dbg_data in_credit done_valid done_id
}]
set pin_bottom [expr {$row_bottom + $data_height + $macro_halo + 1.0}]
set split [expr {$die_height - 1.0 - 0.25 * ($die_height - $pin_bottom)}]
place_edge_pins $request_ports east M4 $pin_bottom [expr {$split - 0.5}]
place_edge_pins $result_ports east M4 [expr {$split + 0.5}] [expr {$die_height - 1.0}]
check_pins

# Tap cells
set tap_distance 25
