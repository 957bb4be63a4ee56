# Top floorplan

source $::env(FLOW_DIR)/scripts/macros.tcl

# Die and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $tracks_script
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Partitions
# The banks stand in the four corners, mirrored so that their ports face the
# middle of the die and their request pins the channel between the north and
# south banks. The directory stands between the north banks, its core ports
# facing north, a strip of rows short of the north edge that holds the core
# ports' buffers, and the top's own logic fills the region south of it
# between the south banks.
set macro_halo 1.0
set banks [macros_of ifr_bank]
set directory [macros_of ifr_dir]
if {[llength $banks] != 4 || [llength $directory] != 1} {
    error "floorplan: expected 4 banks and 1 directory, found [llength $banks] and [llength $directory]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set dir_master [[lindex $directory 0] getMaster]
set dir_width [expr {double([$dir_master getWidth]) / $dbu}]
set dir_height [expr {double([$dir_master getHeight]) / $dbu}]

set corners [list \
    [list 0 0 R0] \
    [list [expr {$die_width - $bank_width}] 0 MY] \
    [list 0 [expr {$die_height - $bank_height}] MX] \
    [list [expr {$die_width - $bank_width}] [expr {$die_height - $bank_height}] R180]]
foreach bank $banks corner $corners {
    lassign $corner x y orient
    place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orient
}
set dir_x [expr {$bank_width + $side_channel}]
set dir_y [expr {$die_height - $port_strip - $dir_height}]
place_macro -macro_name [[lindex $directory 0] getName] -location [list $dir_x $dir_y] -orientation R0

# Cut the rows across a box in um, keeping their parts on either side
proc cut_rows {box} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [lmap value $box {expr {round($value * $dbu)}}] low bottom high top
    set cut 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area yMax] <= $bottom || [$area yMin] >= $top || [$area xMax] <= $low || [$area xMin] >= $high} {
            continue
        }
        set row_site [$row getSite]
        set site_step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        set origin_y [$area yMin]
        set left_sites [expr {($low - [$area xMin]) / $site_step}]
        set right_start [expr {[$area xMin] + (($high - [$area xMin] + $site_step - 1) / $site_step) * $site_step}]
        set right_sites [expr {([$area xMax] - $right_start) / $site_step}]
        set row_left [$area xMin]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $row_site $row_left $origin_y $orient HORIZONTAL $left_sites $site_step
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $row_site $right_start $origin_y $orient HORIZONTAL $right_sites $site_step
        }
        incr cut
    }
    return $cut
}

# Middle channel
# The channel between the north and south banks reaches the side edges, where
# the ring pins lie over the banks, so legalization put the repair buffers of
# their nets there, up to 140 um off the straight wire to the registers. Its
# rows are cut, so that it holds no cells and carries wires alone.
set cut 0
foreach left [list 0 [expr {$die_width - $bank_width}]] {
    incr cut [cut_rows [list $left $bank_height [expr {$left + $bank_width}] [expr {$die_height - $bank_height}]]]
}
puts "floorplan: middle channel, $cut rows cut"

# Keep-out of the thermal sensor and droop detector
# No cells, and no wires below M7. The rows across it are cut, so that no tap
# cell or supply rail lands inside.
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4 M5 M6} {
    create_obstruction -region $keepout -layer $layer
}
set cut [cut_rows $keepout]
puts "floorplan: keep-out [join $keepout { }] um, $cut rows cut"

# Rows between the keep-out and the directory
# The four rows between the keep-out's north edge and the directory are
# crossed by no strap below M7, and their cells' wires are routed round over
# the directory, so that cells there miss the slew limit and see the top's
# worst VDD drop. They are cut above the keep-out's width.
lassign $keepout keepout_low keepout_bottom keepout_high keepout_top
set cut [cut_rows [list $keepout_low $keepout_top $keepout_high $dir_y]]
puts "floorplan: $cut rows cut between the keep-out and the directory"

# Ring port registers
# The ring and ack pins lie on the side edges beside the south banks, and
# their wires cross those banks on M6 into the top's region, whose west and
# east edges are then the nearest rows to every pin. The input and output
# registers of both rings are fenced along those edges during global
# placement, so that the placer does not pull a 640-bit register apart
# between its pins and the buffer entries; the placement stage releases the
# fences afterwards, so that repair can put buffers beside the registers. The
# ack registers stay free, since the ack slot feeds the merge logic beside
# the trackers in the same cycle, and so do the credit return registers,
# since 450 ps of credit logic feeds them.
#
# Ring and ack pins and the ring fences stay below the keep-out. With the
# westbound span level with it, the westbound bus and the crossbar's
# registers for the east banks would share the 6.8 um between the keep-out
# and the directory, which overflows global routing. Each crossbar register
# toward a bank is fenced, above the keep-out's lower edge, on the side of
# its bank's pins: those of the east banks right of the keep-out, so that no
# register left of the keep-out drives a long wire to bank 3's pins. The
# crossbar's registers toward the directory's halves go the same way, since
# half 0's pins lie at its west end and half 1's at its east end, right of
# the keep-out.
set region_left [expr {$bank_width + $side_channel}]
set region_right [expr {$die_width - $bank_width - $side_channel}]
set region_top [expr {$dir_y - $side_channel}]
set fence_width 25.0
set keepout_bottom [lindex $keepout 1]
set keepout_right [lindex $keepout 2]
set ring_top [expr {$keepout_bottom - 1.0}]
set xbar_bottom [expr {$keepout_bottom + 1.0}]
set fences [list \
    west [list $region_left 0 [expr {$region_left + $fence_width}] $ring_top] {
        u_ring_east.u_input_register.* u_ring_east.input_valid*
        u_ring_west.u_output_register.* u_ring_west.out_valid* u_ring_west.credit_at_edge*
    } \
    east [list [expr {$region_right - $fence_width}] 0 $region_right $ring_top] {
        u_ring_west.u_input_register.* u_ring_west.input_valid*
        u_ring_east.u_output_register.* u_ring_east.out_valid* u_ring_east.credit_at_edge*
    } \
    xbar_west [list $region_left $xbar_bottom [expr {$region_left + 50.0}] $region_top] {
        u_xbar.g_bank*0*.u_bank_register.* u_xbar.g_bank*2*.u_bank_register.*
        u_xbar.g_half*0*.u_half_register.*
    } \
    xbar_east [list [expr {$keepout_right + 0.5}] $xbar_bottom $region_right $region_top] {
        u_xbar.g_bank*1*.u_bank_register.* u_xbar.g_bank*3*.u_bank_register.*
        u_xbar.g_half*1*.u_half_register.*
    }]
foreach {side box patterns} $fences {
    set region [odb::dbRegion_create $block ring_$side]
    $region setRegionType EXCLUSIVE
    lassign $box left bottom right top
    odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
    set group [odb::dbGroup_create $region ring_$side]
    set members 0
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                $group addInst $inst
                incr members
                break
            }
        }
    }

    # Take along the inverters that turn a register's QN into its port's value
    foreach inst [$group getInsts] {
        set output [$inst findITerm QN]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach term [[$output getNet] getITerms] {
            set load [$term getInst]
            if {[string match INV* [[$load getMaster] getName]] && [$load getGroup] eq "NULL"} {
                $group addInst $load
                incr members
            }
        }
    }
    puts [format "floorplan: %d port registers fenced along the %s edge of the top region" $members $side]
}

# Pins
# Each side edge takes one ring direction in and the other out, and the ack
# ring likewise, on M6 over the south banks, below the keep-out's lower edge
# so that no wire has to pass the directory or the keep-out. Eastbound traffic
# lies in the south half of that span on both edges and westbound in the
# north half, so a pass-through bus crosses the die in a straight line.
set west_south [ports_in_order {ring_e_in_valid ring_e_in_flit ring_e_in_credit ack_e_in_valid ack_e_in_slot}]
set west_north [ports_in_order {ack_w_out_valid ack_w_out_slot ring_w_out_credit ring_w_out_valid ring_w_out_flit}]
set east_south [ports_in_order {ring_e_out_valid ring_e_out_flit ring_e_out_credit ack_e_out_valid ack_e_out_slot}]
set east_north [ports_in_order {ack_w_in_valid ack_w_in_slot ring_w_in_credit ring_w_in_valid ring_w_in_flit}]
set pin_top [expr {$keepout_bottom - 2.0}]
set pin_middle [expr {$pin_top / 2}]
place_edge_pins $west_south west M6 1.0 [expr {$pin_middle - 0.25}]
place_edge_pins $west_north west M6 [expr {$pin_middle + 0.25}] $pin_top
place_edge_pins $east_south east M6 1.0 [expr {$pin_middle - 0.25}]
place_edge_pins $east_north east M6 [expr {$pin_middle + 0.25}] $pin_top

# Core ports run on M7 over the directory, core by core as its own pins lie.
set core_ports {}
for {set core 0} {$core < 4} {incr core} {
    lappend core_ports {*}[ports_in_order [list core${core}_valid core${core}_ready core${core}_payload]]
}
place_edge_pins $core_ports north M7 [expr {$dir_x + 1.0}] [expr {$dir_x + $dir_width - 1.0}]

# APB, scan, clocks, resets and the stop number sit on the south edge of the
# top's region, between the south banks.
set south_ports [ports_in_order {
    apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr
    pclk preset_n clk rst_n stop_id test_mode scan_en scan_in scan_out
}]
place_edge_pins $south_ports south M5 [expr {$dir_x + 1.0}] [expr {$dir_x + $dir_width - 1.0}]
check_pins


# Tap cells
set tap_distance 25
