# Clock tree hook

# Bound the tree's skew, which the layout tool otherwise spends on timing
lappend ::cts_options -max_skew $::cts_max_skew

# Copies of clock gates near their registers, where a level asks for them
if {[info exists ::cts_clone_gates] && $::cts_clone_gates} {
    lappend ::cts_options -clone_clock_gates
}
