# Partition abstract

source $::env(FLOW_DIR)/scripts/load.tcl
set out $::env(ABSTRACT_DIR)
file mkdir $out
read_db $::env(IN_DB)

# Obstruct every layer that the partition uses, with its pins cut out
write_abstract_lef -bloat_occupied_layers $out/$::env(LEVEL).lef
write_verilog $out/$::env(LEVEL).v
puts "abstract: wrote $out/$::env(LEVEL).lef"
