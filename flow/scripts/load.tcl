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

# Partition views: those of the placed partitions until the top's clock
# tree, then those written from the routed partitions
set views_dir abstract
if {[info exists ::env(VIEWS)] && $::env(VIEWS) eq "place"} {
    set views_dir abstract/place
}
foreach partition $partitions {
    read_lef $::env(BUILD_ROOT)/$partition/$views_dir/$partition.lef
}

# Timing views of one corner, the slow one unless the stage names another.
# Stages that repair hold name both, each as a corner of its own.
set corners SS
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
} elseif {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach view_corner $corners {
    set files [corner_libs $view_corner $macros]
    foreach partition $partitions {
        lappend files $::env(BUILD_ROOT)/$partition/$views_dir/$partition.$view_corner.lib
    }
    foreach lib $files {
        if {[llength $corners] > 1} {
            read_liberty -corner $view_corner $lib
        } else {
            read_liberty $lib
        }
    }
}
