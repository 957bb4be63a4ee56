# Partition timing view of one corner

source $::env(FLOW_DIR)/scripts/load.tcl
set out $::env(OUT_DIR)/abstract
file mkdir $out
read_db $::env(IN_DB)

# Read the constraints without their driving cells, which the view would
# otherwise count into every arc.
set ::abstract_views 1
read_sdc $::env(SDC)
source $rc_script
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set name $::env(LEVEL)
write_timing_model -library_name ${name}_$corner -cell_name $name $out/$name.$corner.lib
puts "abstract: wrote $out/$name.$corner.lib"
