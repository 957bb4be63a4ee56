# Power grid stage

source $::env(FLOW_DIR)/scripts/load.tcl
set out $::env(OUT_DIR)
read_db $::env(IN_DB)

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the level's grid
source $::env(FLOW_DIR)/$::env(LEVEL)/pdn.tcl
pdngen

# Check every supply net
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Save
write_db $out/2_pdn.odb
write_def $out/2_pdn.def
