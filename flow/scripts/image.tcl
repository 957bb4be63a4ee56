# Layout picture

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

# Read the views and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $macros]] {
    read_lef $lef
}
set views_dir abstract
if {[info exists ::env(VIEWS)] && $::env(VIEWS) eq "place"} {
    set views_dir abstract/place
}
foreach partition $partitions {
    read_lef $::env(BUILD_ROOT)/$partition/$views_dir/$partition.lef
}
read_def $::env(DEF)

# Draw cells, macros, pins and blockages, in a window that closes after it
set view {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::fit
    save_image -resolution $::env(RESOLUTION) $::env(IMAGE)
}
file delete $::env(IMAGE)
gui::show $view false
if {![file exists $::env(IMAGE)]} {
    error "image: no picture written to $::env(IMAGE)"
}
puts "image: wrote $::env(IMAGE)"
