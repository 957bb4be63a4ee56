# Clock tree hook

# Bound the tree's skew, which the layout tool otherwise spends on timing
lappend ::cts_options -max_skew $::cts_max_skew
