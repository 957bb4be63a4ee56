`verilator_config

// APB write data bits 15 and 31:19 map to no register field.
lint_off -rule UNUSEDSIGNAL -file "*/rtl/top/ifr_csr_apb.v" -match "*apb_pwdata*"
