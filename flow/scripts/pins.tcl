# Pin placement along the die edges

# Ports whose names match the patterns, in the order of the patterns and then
# of the bus index, with each port once.
proc ports_in_order {patterns} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
    set taken {}
    set ordered {}
    foreach pattern $patterns {
        set group {}
        foreach name $names {
            if {[dict exists $taken $name]} {
                continue
            }
            regsub {\[\d+\]$} $name {} base
            if {[string match $pattern $base] || [string match $pattern $name]} {
                set index 0
                regexp {\[(\d+)\]$} $name -> index
                lappend group [list $base $index $name]
                dict set taken $name 1
            }
        }
        foreach item [lsort -integer -index 1 [lsort -index 0 $group]] {
            lappend ordered [lindex $item 2]
        }
    }
    return $ordered
}

# Spread ports evenly over one edge, from one offset to another along it, on
# the tracks of the given layer, leaving out the spans {from to} given in
# avoid. Edges are north, south, east and west; offsets count from the south
# or west end in microns.
proc place_edge_pins {ports edge layer from to {avoid {}}} {
    if {![llength $ports]} {
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    set length [expr {4 * $width}]
    set die [$block getDieArea]
    set right [expr {double([$die xMax]) / $dbu}]
    set top [expr {double([$die yMax]) / $dbu}]

    if {$edge in {east west}} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set low [expr {round($from * $dbu)}]
    set high [expr {round($to * $dbu)}]
    set free {}
    foreach track $tracks {
        if {$track < $low || $track > $high} {
            continue
        }
        set clear 1
        foreach span $avoid {
            if {$track >= round([lindex $span 0] * $dbu) && $track <= round([lindex $span 1] * $dbu)} {
                set clear 0
            }
        }
        if {$clear} {
            lappend free $track
        }
    }
    set count [llength $ports]
    if {[llength $free] < $count} {
        error "pins: $count ports need more than the [llength $free] $layer tracks on the $edge edge from $from to $to"
    }

    set step [expr {double([llength $free]) / $count}]
    set index 0
    foreach port $ports {
        set track [lindex $free [expr {int(($index + 0.5) * $step)}]]
        set along [expr {double($track) / $dbu}]
        switch $edge {
            west {set location [list 0 $along]; set size [list $length $width]}
            east {set location [list $right $along]; set size [list $length $width]}
            south {set location [list $along 0]; set size [list $width $length]}
            north {set location [list $along $top]; set size [list $width $length]}
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts [format "pins: %d on the %s edge, %s, from %.2f to %.2f um" [llength $ports] $edge $layer $from $to]
}

# Fail on any port that has no pin yet
proc check_pins {} {
    set missing {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![llength [$bterm getBPins]]} {
            lappend missing [$bterm getName]
        }
    }
    if {[llength $missing]} {
        error "pins: [llength $missing] ports without a pin, such as [lrange $missing 0 9]"
    }
}
