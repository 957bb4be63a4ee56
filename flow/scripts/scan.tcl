# Scan insertion by odb

# Swap every plain flop for its scan twin, with the scan enable on SE.
# ASAP7's SDFH has QN alone, like the DFFHQN that synthesis maps to, so the
# function is kept and only the chains invert.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $enable_port] getNet]
    if {$enable_net eq "NULL"} {
        error "scan: port $enable_port has no net"
    }
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master -> size vt]} {
            continue
        }
        set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        incr count
    }
    set left 0
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            incr left
        }
    }
    if {$left} {
        error "scan: $left flops have no scan twin"
    }
    puts "scan: swapped $count flops for scan flops"
    return $count
}

# Follow a clock pin back through buffers, inverters and clock gates to its port.
proc scan_clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Order flops in a serpentine over horizontal bands, so that each link is short.
proc scan_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [$inst getName] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $item 3}]
}

# Join one port to a net, and free it from a tie it may carry.
proc scan_attach_port {bterm net} {
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        scan_remove_dead $old
    }
    $bterm connect $net
}

# Remove a net that drives nothing any more, with the ties and buffers that fed only it.
proc scan_remove_dead {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            } else {
                return
            }
        }
        set next "NULL"
        if {$driver ne ""} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|TIE)} $master]} {
                if {[string match BUF* $master]} {
                    set next [[$inst findITerm A] getNet]
                }
                odb::dbInst_destroy $inst
            } else {
                return
            }
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Stitch the chains of each clock domain by location.
# chains is a list of {clock_port {scan bits}}; no chain ends on a flop that
# matches sync_pattern, because that would give a synchronizer's first stage
# a second reader at a port.
proc scan_stitch {chains in_port out_port sync_pattern} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSite]
    set band [expr {20 * [$site getHeight]}]

    # Sort flops by clock domain
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set root [scan_clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            error "scan: no clock port found behind [$inst getName]"
        }
        dict lappend domains $root $inst
    }
    set wanted [lmap chain $chains {lindex $chain 0}]
    foreach root [dict keys $domains] {
        if {$root ni $wanted} {
            error "scan: [llength [dict get $domains $root]] flops on $root, which has no chain"
        }
    }

    set total 0
    foreach chain $chains {
        lassign $chain clock bits
        if {![dict exists $domains $clock]} {
            error "scan: no flops on $clock"
        }
        set order [scan_order [dict get $domains $clock] $band]
        set count [llength $order]
        set parts [llength $bits]
        for {set part 0} {$part < $parts} {incr part} {
            set first [expr {$part * $count / $parts}]
            set last [expr {($part + 1) * $count / $parts - 1}]
            set members [lrange $order $first $last]

            # Keep a synchronizer's first stage off the chain's end
            set tries 0
            while {[string match $sync_pattern [[lindex $members end] getName]]} {
                set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
                if {[incr tries] > [llength $members]} {
                    error "scan: chain $part of $clock holds only synchronizer stages"
                }
            }

            set bit [lindex $bits $part]
            set in_bterm [$block findBTerm "$in_port\[$bit\]"]
            set out_bterm [$block findBTerm "$out_port\[$bit\]"]
            if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
                error "scan: no port $in_port\[$bit\] or $out_port\[$bit\]"
            }

            # Link scan input, flops and scan output
            set net [$in_bterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${in_port}_chain$bit"]
                $in_bterm connect $net
            }
            foreach inst $members {
                set si [$inst findITerm SI]
                if {[$si getNet] ne "NULL"} {
                    error "scan: [$inst getName] is already on a chain"
                }
                $si connect $net
                set net [[$inst findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan"]
                    [$inst findITerm QN] connect $net
                }
            }
            scan_attach_port $out_bterm $net
            puts "scan: chain $bit on $clock with [llength $members] flops"
            incr total [llength $members]
        }
    }
    return $total
}
