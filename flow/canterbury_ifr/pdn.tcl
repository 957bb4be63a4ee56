# Top power grid

# Bumps
# Each supply has a bump every 40 um in both directions, the VSS array offset
# by half a pitch from the VDD one, with 16 um pads. Two M9 straps of the
# bump's net run under each pad, so the current enters the mesh at several
# points.
set bump_pitch 40.0
set bump_pad 16.0
set strap_offset 4.0

# Standard cell rails, and M5 straps in the top's own region. The partitions
# obstruct M1 to M5, so these stop at their edges. The supply pins are the M9
# straps, where the bumps land. The M5 straps are 0.216 um wide, for more via
# cuts down to the rails: with 0.12 um the cells at the keep-out's south edge
# drop some 2% of the supply.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.376 -offset 1.5

# M6 and M7 straps over the whole die, which meet the partitions' M5 pins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0

# One M6 pair along the rows between the directory and the north edge, which
# no strap of the main pitch crosses, so that their M5 straps reach the mesh.
# It keeps to the strip's lower half, clear of the core pins on the edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ifr_dir"} {
        continue
    }
    set dir_top [expr {double([[$inst getBBox] yMax]) / $dbu}]
    if {$die_top - $dir_top > 1.0} {
        add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 \
            -offset [expr {$dir_top + 0.3}] -number_of_straps 1
        puts [format "pdn: M6 pair at %.3f um in the rows above the directory" [expr {$dir_top + 0.3}]]
    }
}

# M8 and M9 mesh under the bumps
set half_pitch [expr {$bump_pitch / 2}]
foreach {net centre} [list VDD $half_pitch VSS $bump_pitch] {
    foreach side [list -$strap_offset $strap_offset] {
        set offset [expr {fmod($centre + $side, $bump_pitch)}]
        add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch $bump_pitch -offset $offset -nets $net
        add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $bump_pitch -offset $offset -nets $net
    }
}

# Vias. Cut pitches keep pdngen's via arrays within the via spacing rules of
# V6 and V8, which its default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M5 straps meet the M6 straps above
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions
add_pdn_connect -grid partitions -layers {M5 M6}

# Write the bump feed points for the static IR drop check: layer, x and y of
# points on each net's M9 straps under its pads.
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
set sources [open $::env(OUT_DIR)/bumps.csv w]
puts $sources "net,layer,x,y"
set count 0
foreach {net start} [list VDD $half_pitch VSS $bump_pitch] {
    for {set x $start} {$x + $bump_pad / 2 <= $width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $start} {$y + $bump_pad / 2 <= $height} {set y [expr {$y + $bump_pitch}]} {
            foreach side [list -$strap_offset $strap_offset] {
                foreach along [list -$strap_offset 0 $strap_offset] {
                    puts $sources [format "%s,M9,%.3f,%.3f" $net [expr {$x + $side}] [expr {$y + $along}]]
                }
            }
            incr count
        }
    }
}
close $sources
puts "pdn: $count bumps at a $bump_pitch um pitch for each supply, feed points in bumps.csv"
