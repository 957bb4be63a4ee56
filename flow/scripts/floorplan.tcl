# Floorplan stage

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/scan.tcl
source $::env(FLOW_DIR)/scripts/pins.tcl
set out $::env(OUT_DIR)

# Read the netlist
read_verilog $::env(NETLIST)
link_design $::env(TOP)

# Swap flops for scan flops before the die is sized
scan_swap scan_en

# Size the die and place macros, blockages and pins
source $::env(PLAN)
source $::env(FLOW_DIR)/$::env(LEVEL)/floorplan.tcl

# Insert tap cells and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Remove the taps under hard placement blockages, which hold no cells to tap
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set area [$blockage getBBox]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
}
if {$removed} {
    puts "floorplan: $removed taps removed under placement blockages"
}

# Report the floorplan
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: core %.1f x %.1f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
report_design_area

# Save
write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
