# Placement hook

# Write the failing paths by register, with what logic, wire and skew take of each
report_failing_paths -format tsv -max_count 200 -file $::env(OUT_DIR)/reports/place_failing.tsv
