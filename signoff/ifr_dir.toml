include = "signoff/ifr_dir.limits.toml"
design = "designs/ifr_dir.json"

[files]
synth = "build/ifr_dir/synth.v"
def = "build/ifr_dir/final.def"
gds = "build/ifr_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifr_dir.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifr_dir.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# The banks' check and tag SRAMs, which the testbench instantiates around the directory
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Port budgets from the top's register placement
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.200]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["core_ready*"]
modes = ["func"]
input_ns = [0.015, 0.360]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["core_valid*", "core_payload*"]
modes = ["func"]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement; the RTL ties scan_out low"
