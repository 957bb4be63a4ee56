`verilator_config

// The scan inputs are connected when the chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/dir/ifr_dir.v" -match "*'scan_in'*"

// Only half 0 reports a flit in stage 9, because half 1 is the one that yields
lint_off -rule UNUSEDSIGNAL -file "*rtl/dir/ifr_dir.v" -match "*'push_pending'*"

// Bits 63:43 of every entry slot are written as zero and never read
lint_off -rule UNUSEDSIGNAL -file "*rtl/dir/ifr_dir_half.v" -match "*'rdata'*"

// The behavioural clock gate holds its enable in a latch on purpose
lint_off -rule LATCH -file "*tb/models/ICGx1_ASAP7_75t_R.v"
