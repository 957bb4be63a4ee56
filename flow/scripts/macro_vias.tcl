# Supply vias beside an SRAM's signal pins
#
# The SRAMs' supply stripes on M4 begin 24 nm beside their signal pins on the
# same layer. Where an M5 strap of the grid crosses a stripe at that end, the
# grid's via lands with its M4 enclosure 32 nm from the pin and from the
# router's wire on it, under the 40 nm that rule M4.S.2 asks, as beside
# u_tag1.u_ram of a bank. Such vias are taken out of the routed level. The
# stripe keeps the
# vias of the other straps that cross it, and no signal wire moves.
proc remove_macro_edge_vias {macros spacing_um} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set spacing [expr {round($spacing_um * $dbu)}]

    # Signal pin shapes of the SRAMs, by layer, in the level's coordinates
    set pins {}
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $macros} {
            continue
        }
        lappend boxes [$inst getBBox]
        set transform [$inst getTransform]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL"} {
                        continue
                    }
                    set rect [odb::Rect]
                    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                    $transform apply $rect
                    dict lappend pins [$layer getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
                }
            }
        }
    }

    # Vias of the supply nets over the SRAMs whose shapes come closer to a
    # signal pin of the same layer than the spacing
    set removed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            set doomed {}
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} {
                    continue
                }
                set over 0
                foreach macro_box $boxes {
                    if {[$sbox xMax] >= [$macro_box xMin] && [$sbox xMin] <= [$macro_box xMax] &&
                        [$sbox yMax] >= [$macro_box yMin] && [$sbox yMin] <= [$macro_box yMax]} {
                        set over 1
                        break
                    }
                }
                if {!$over} {
                    continue
                }
                set near 0
                foreach shape [$sbox getViaBoxes] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || ![dict exists $pins [$layer getName]]} {
                        continue
                    }
                    foreach pin [dict get $pins [$layer getName]] {
                        lassign $pin px0 py0 px1 py1
                        set dx [expr {max(0, max($px0 - [$shape xMax], [$shape xMin] - $px1))}]
                        set dy [expr {max(0, max($py0 - [$shape yMax], [$shape yMin] - $py1))}]
                        if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
                            set near 1
                            break
                        }
                    }
                    if {$near} {
                        break
                    }
                }
                if {$near} {
                    lappend doomed $sbox
                }
            }
            foreach sbox $doomed {
                odb::dbSBox_destroy $sbox
                incr removed
            }
        }
    }
    puts [format "final: %d supply vias taken out within %.3f um of an SRAM's signal pins" $removed $spacing_um]
    return $removed
}
