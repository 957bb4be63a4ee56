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
# top, six via spacing faults at the ring pins on the die's west edge were
# left after the first run's last pass and cleared by a second run (run 41).
set violations [detailed_route_num_drvs]
puts "drt: $violations router violations"
if {$violations} {
    detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
        -output_drc $reports/drt_violations.rpt -droute_end_iter $drt_iterations -verbose 1
    set violations [detailed_route_num_drvs]
    puts "drt: $violations router violations after a second run"
}
check_antennas -report_file $reports/drt_antennas.rpt
set block [ord::get_db_block]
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
