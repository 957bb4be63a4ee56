include = "signoff/canterbury_ifr.limits.toml"
design = "design.json"

[files]
synth = "build/canterbury_ifr/synth.v"
def = "build/canterbury_ifr/final.def"
gds = "build/canterbury_ifr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/canterbury_ifr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/canterbury_ifr.shift.sdc"]

# Hardened partitions
[[macro]]
name = "ifr_bank"
lef = "build/ifr_bank/abstract/ifr_bank.lef"
gds = "build/ifr_bank/final.gds"
lib = { slow = "build/ifr_bank/abstract/ifr_bank.SS.lib", typical = "build/ifr_bank/abstract/ifr_bank.TT.lib", fast = "build/ifr_bank/abstract/ifr_bank.FF.lib" }

[[macro]]
name = "ifr_dir"
lef = "build/ifr_dir/abstract/ifr_dir.lef"
gds = "build/ifr_dir/final.gds"
lib = { slow = "build/ifr_dir/abstract/ifr_dir.SS.lib", typical = "build/ifr_dir/abstract/ifr_dir.TT.lib", fast = "build/ifr_dir/abstract/ifr_dir.FF.lib" }

# SRAMs inside the partitions
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low"

# Reset pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "each reset pin is sampled by a two-stage synchronizer in ifr_reset on its own clock and applied synchronously"

# Register file, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_apb.ctrl*", "u_csr.u_apb.read_request", "u_csr.u_apb.inj_request"]
reason = "CTRL bits are static settings synchronized bit by bit; the read and injection requests are four-phase handshake levels"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_apb.read_address*", "u_csr.u_apb.dbg_address*", "u_csr.u_apb.inj_unit*", "u_csr.u_apb.inj_kind", "u_csr.u_apb.inj_double", "u_csr.u_apb.inj_bit0*", "u_csr.u_apb.inj_bit1*", "u_csr.u_apb.inj_word*"]
reason = "held while the request is high and taken on the synchronized request"

# Register file, clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.u_core.read_ack", "u_csr.u_core.inj_answer", "u_csr.u_core.clk_in_reset"]
reason = "handshake acknowledges, and the reset flag held for 128 clk cycles"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.read_data*"]
reason = "held while the acknowledge is high and taken into apb_prdata on the synchronized acknowledge"
