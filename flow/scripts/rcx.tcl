# Extraction of a routed level's DEF by OpenRCX in OpenROAD
#
# The layout tool's own extractor spreads a long straight wire over resistors
# of at most 50 ohm, and OpenRCX keeps it as one resistor with its load at
# its ends, which reads slower. Sign-off's timer reads OpenRCX's extraction,
# so an ECO that reads this file mends what sign-off reads.
#
# Environment: RCX_LEFS (technology LEF first), RCX_DEF, RCX_RULES, RCX_RC
# (the platform's resistance settings, whose via lines give each cut layer's
# resistance) and RCX_SPEF.

foreach lef $::env(RCX_LEFS) {
    read_lef $lef
}
read_def $::env(RCX_DEF)

# Via resistance of each cut layer, in ohms, from the platform's
# 'set_layer_rc -via LAYER -resistance KOHM' lines
set handle [open $::env(RCX_RC)]
set cuts 0
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "rcx: no layer $layer in the technology"
        }
        $tech_layer setResistance [expr {$kohm * 1000.0}]
        incr cuts
    }
}
close $handle
if {!$cuts} {
    error "rcx: no via resistance in $::env(RCX_RC)"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
puts "rcx: wrote $::env(RCX_SPEF) with $cuts via resistances"
