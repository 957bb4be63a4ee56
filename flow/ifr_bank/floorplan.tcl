# Bank floorplan

source $::env(FLOW_DIR)/scripts/macros.tcl

# Die and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $tracks_script

# Macro columns
# West to east: way 0 data, check bits and tags, way 1 data. Each column is a
# back-to-back pair two macros high, so the four logic channels between them
# and at the die edges each face a row of macro pins. The logic band runs
# across the middle of the die between the two macro rows, where the address
# pins of all twelve macros face it, so stage 6 can sit beside them and the
# channels meet without a detour around a column. The middle column holds the
# check bits below the band and the tags above it. The channel on the east,
# the port side, is the widest, since the input queue and write queue sit there.
set macro_halo 2.0
set data_macros [macros_of fakeram_256x128]
set side_macros [macros_of fakeram_256x64]
if {[llength $data_macros] != 8 || [llength $side_macros] != 4} {
    error "floorplan: expected 8 data and 4 check and tag macros, found [llength $data_macros] and [llength $side_macros]"
}
set column_width [expr {2 * 16.72}]
# Leave half an M4 track spare for place_macro's shift of the mirrored row.
set band [expr {$die_height - 2 * 84.0 - 0.024}]
set channel_weights {2 3 3 4}
set free_width [expr {$die_width - 3 * $column_width}]
set weight_sum [tcl::mathop::+ {*}$channel_weights]
set channels [lmap weight $channel_weights {on_site [expr {$free_width * $weight / $weight_sum}]}]
puts [format "floorplan: channels %s um between the macro columns, band %.2f um" [join $channels {, }] $band]

set x [lindex $channels 0]
set west_x $x
place_macro_column [lrange $data_macros 0 3] $x 0 $band
set x [expr {$x + $column_width + [lindex $channels 1]}]
place_macro_column $side_macros $x 42.0 $band
set x [expr {$x + $column_width + [lindex $channels 2]}]
set east_x $x
place_macro_column [lrange $data_macros 4 7] $x 0 $band

# Keep cells out of the band under the data columns. The macros obstruct M2
# and M4, so the band is the only way across a data column, and global route
# found 882 and 804 nets crossing the west and east columns through it
# against some 690 tracks, with cells there taking tracks of their own.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
foreach left [list $west_x $east_x] {
    odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round(84.0 * $dbu)}] \
        [expr {round(($left + $column_width) * $dbu)}] [expr {round((84.0 + $band) * $dbu)}]
}
puts [format "floorplan: band kept clear under the data columns at x %.2f and %.2f um" $west_x $east_x]

# Pins
# All ports face the top's crossbar on the east edge, in the half next to the
# channel between the north and south banks, which the north banks' mirroring
# keeps in the middle of the die. Completions, credits and debug results lie
# nearest the channel, because the top's tracker is their only reader and
# the far north bank has its longest wire there.
set request_ports [ports_in_order {in_valid in_op in_set in_tag in_id in_mask in_data}]
set result_ports [ports_in_order {
    clk rst_n scan_en scan_in scan_out inj_* count_ce count_ue count_tag
    dbg_valid dbg_status dbg_data in_credit done_valid done_id
}]
set half [expr {$die_height / 2}]
set split [expr {$die_height - 1.0 - 0.25 * ($die_height / 2)}]
place_edge_pins $request_ports east M4 [expr {$half + 0.5}] [expr {$split - 0.5}]
place_edge_pins $result_ports east M4 [expr {$split + 0.5}] [expr {$die_height - 1.0}]
check_pins

# Tap cells
set tap_distance 25
