# Synthesis of one level

source $::env(FLOW_DIR)/platform.tcl

set top $::env(TOP)
set out $::env(OUT_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries at the slow corner
puts "synth: reading the SS libraries for $top"
read_liberty -dont_use $synth_dont_use {*}[corner_libs SS $::env(MACROS)]
read_lef $tech_lef
foreach lef [concat $cell_lefs [macro_lefs $::env(MACROS)]] {
    read_lef $lef
}

# Registers stay as written, so that register checks against the RTL can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Sources
set options [list -top $top]
foreach module $::env(BLACKBOXES) {
    lappend options -blackbox $module
}
read_rtl {*}$options {*}$::env(RTL_FILES)

# Constraints
puts "synth: reading $::env(SDC)"
read_sdc -read_dir /opt/signoff $::env(SDC)

# Keep every instantiated clock gate, also one whose enable is constant.
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
puts "synth: building"
synthesize -stages $out/stages

# Reports
report_results
report_results > $out/synth_results.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_delay max -group_path_count 10 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv

write_netlist $out/synth.v
puts "synth: wrote $out/synth.v"
