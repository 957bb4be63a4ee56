# Directory power grid

# Rails and M5 straps. The straps are the partition's supply pins, which the
# top meets from M6. A pitch of 100 M5 tracks keeps about 6.5% of M5 for
# power. At 112 tracks the cells crowded at the middle channel's mouth dropped
# 1.02% on VSS, over the 1% limit.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.8 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM rails on M4 meet the same straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}
