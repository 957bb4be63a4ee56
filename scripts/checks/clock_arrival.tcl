# Clock arrival at registers and partition clock pins

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/setup.tcl
set corner $::env(CORNER)
set build $::env(BUILD_ROOT)

# Read the corner's libraries, with the partitions' routed views at the top
foreach lib [corner_libs $corner $macros] {
    read_liberty $lib
}
foreach partition $partitions {
    read_liberty $build/$partition/abstract/$partition.$corner.lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
puts "clock: $::env(LEVEL) at $corner, netlist and parasitics read"

# Read the constraints without the port drivers, as the partitions' views
# were written. The top's tree drives a partition's clock pin, and its own
# arrival at that pin already holds the driver's delay.
set ::clock_tree_built 1
set ::abstract_views 1
read_sdc $::env(SDC)

# Search the whole graph, since the arrival queries below start no search
# of their own and find nothing after a late exception
report_worst_slack -max -digits 1

# Early and late arrival of the rising clock edge at a pin, in ps
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            error "clock: no clock reaches [get_full_name $pin]"
        }
        lappend times [sta::time_sta_ui [$path arrival]]
    }
    return $times
}

# Registers on the rising edge of clk, by instance name
set skip [concat $macros $partitions]
set registers {}
foreach pin [all_registers -rise_clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $skip} {
        continue
    }
    dict set registers [get_full_name $cell] $pin
}
puts "clock: [dict size $registers] registers on the rising edge of clk"

# Mark the registers that face each port, or each partition at the top
set facing {}
proc mark {cells side} {
    upvar registers registers facing facing
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
            dict lappend facing $name $side
        }
    }
}
set clock_port [get_ports clk]
if {[llength $partitions] == 0} {
    foreach port [get_ports *] {
        if {[get_full_name $port] eq "clk"} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            mark [get_fanout -from $port -endpoints_only -flat -only_cells -trace_arcs enabled] port
        } else {
            mark [get_fanin -to $port -startpoints_only -flat -only_cells -trace_arcs enabled] port
        }
    }
} else {
    foreach cell [get_cells *] {
        if {[get_property $cell ref_name] ni $partitions} {
            continue
        }
        set instance [get_full_name $cell]
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq "clk"} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                mark [get_fanin -to $pin -startpoints_only -flat -only_cells -trace_arcs enabled] $instance
            } else {
                mark [get_fanout -from $pin -endpoints_only -flat -only_cells -trace_arcs enabled] $instance
            }
        }
    }
}
puts "clock: [dict size $facing] registers on port paths"

# Write each register's arrival, and each partition's clock pin at the top
set out [open $::env(OUT) w]
puts $out "kind\tname\tfacing\tearly_ps\tlate_ps"
dict for {name pin} $registers {
    set sides "-"
    if {[dict exists $facing $name]} {
        set sides [join [lsort -unique [dict get $facing $name]] ,]
    }
    lassign [arrival $pin] early late
    puts $out [format "register\t%s\t%s\t%.2f\t%.2f" $name $sides $early $late]
}
foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $partitions} {
        set pin [get_pins [get_full_name $cell]/clk]
        lassign [arrival $pin] early late
        puts $out [format "pin\t%s\t%s\t%.2f\t%.2f" [get_full_name $cell] [get_property $cell ref_name] $early $late]
    }
}
puts $out "end\t[dict size $registers]"
close $out
puts "clock: arrivals written to $::env(OUT)"
