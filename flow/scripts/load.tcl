# Libraries of a layout session

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl

set_thread_count $::env(THREADS)

# Source the layout tool's own hook for a step, where it has one
proc run_hook {name} {
    set hook $::env(PNR_HOOKS)/$name.tcl
    if {[file exists $hook]} {
        puts "flow: hook $name"
        uplevel #0 [list source $hook]
    }
}

# Physical views
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $macros]] {
    read_lef $lef
}
foreach partition $partitions {
    read_lef $::env(BUILD_ROOT)/$partition/abstract/$partition.lef
}

# Timing views of one corner, the slow one unless the stage names another
set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
foreach lib [corner_libs $corner $macros] {
    read_liberty $lib
}
foreach partition $partitions {
    read_liberty $::env(BUILD_ROOT)/$partition/abstract/$partition.$corner.lib
}
