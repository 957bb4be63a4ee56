# Macro placement

# Instances of one master, sorted by name
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap item [lsort -index 0 $found] {lindex $item 1}]
}

# The macro of a list whose instance name matches a pattern
proc macro_named {macros pattern} {
    foreach inst $macros {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no macro matches $pattern"
}

# Place four macros as a back-to-back pair, two macros high, with the lower
# left corner at x y and a logic band of the given height between the rows.
# The west macros face west and the east ones east, and the upper row is
# mirrored so that the address pins of both rows face the band. place_macro
# moves a mirrored macro by up to half a track so that its pins stay on the
# M4 tracks.
proc place_macro_column {insts x y band} {
    set master [[lindex $insts 0] getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    set slots [list \
        [list $x $y R0] \
        [list [expr {$x + $width}] $y MY] \
        [list $x [expr {$y + $height + $band}] MX] \
        [list [expr {$x + $width}] [expr {$y + $height + $band}] R180]]
    foreach inst $insts slot $slots {
        if {$inst eq ""} {
            break
        }
        lassign $slot left bottom orient
        place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient
    }
    return [expr {2 * $width}]
}

# Round a length down to the placement site
proc on_site {length} {
    global site_width
    return [expr {round(floor($length / $site_width + 1e-6) * $site_width * 1000) / 1000.0}]
}
