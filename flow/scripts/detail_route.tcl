# Detailed route stage

source $::env(FLOW_DIR)/scripts/load.tcl
set out $::env(OUT_DIR)
set reports $out/reports
file mkdir $reports
read_db $::env(IN_DB)
source $::env(FLOW_DIR)/$::env(LEVEL)/route.tcl

# Route in detail on the global route's guides
puts "drt: detailed route on $min_layer to $max_layer"
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $reports/drt_violations.rpt -droute_end_iter $drt_iterations -verbose 1

# Count what is left, and route once more where violations remain. On the
# top, via spacing faults at the ring pins on the die's west edge can be
# left after the first run's last pass, and a second run clears them.
set violations [detailed_route_num_drvs]
puts "drt: $violations router violations"
set block [ord::get_db_block]
for {set run 2} {$violations && $run <= 4} {incr run} {
    # From the third run, route the nets of the markers afresh. Three cut
    # spacing faults at the west edge's ring pins outlasted a second run of
    # the top in a clean build of commit 1d07287, and one the third.
    # The fourth also takes the nets of the ports within 1 um of a marker.
    if {$run >= 3} {
        set handle [open $reports/drt_violations.rpt]
        set text [read $handle]
        close $handle
        set nets {}
        foreach name [lsort -unique [regexp -all -inline {net:[^ \t\n]+} $text]] {
            set net [$block findNet [string range $name 4 end]]
            if {$net ne "NULL"} {
                dict set nets [$net getName] $net
            }
        }
        if {$run >= 4} {
            set dbu [$block getDefUnits]
            foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
                set reach [list [expr {($x0 - 1.0) * $dbu}] [expr {($y0 - 1.0) * $dbu}] [expr {($x1 + 1.0) * $dbu}] [expr {($y1 + 1.0) * $dbu}]]
                foreach bterm [$block getBTerms] {
                    foreach pin [$bterm getBPins] {
                        foreach box [$pin getBoxes] {
                            if {[$box xMax] >= [lindex $reach 0] && [$box xMin] <= [lindex $reach 2] &&
                                    [$box yMax] >= [lindex $reach 1] && [$box yMin] <= [lindex $reach 3]} {
                                set net [$bterm getNet]
                                dict set nets [$net getName] $net
                            }
                        }
                    }
                }
            }
        }
        global_route -start_incremental
        foreach net [dict values $nets] {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        global_route -end_incremental
        puts "drt: [dict size $nets] nets at the markers routed afresh"
    }
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -output_drc $reports/drt_violations.rpt -droute_end_iter $drt_iterations -verbose 1
    set violations [detailed_route_num_drvs]
    puts "drt: $violations router violations after run $run"
}
check_antennas -report_file $reports/drt_antennas.rpt
set open 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr open
    }
}
puts "drt: $open signal nets without wires"

# Save, and stop the flow on a violation or an open net
write_db $out/5_2_route.odb
if {$violations || $open} {
    error "drt: $violations router violations and $open nets without wires left"
}
