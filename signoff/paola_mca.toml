# Paola-MCA sign-off configuration

include = "signoff/paola_mca.limits.toml"
design = "design.json"

[files]
synth = "build/synth/paola_mca.v"
def = "build/flow/results/asap7/paola_mca/base/6_final.def"
gds = "build/flow/results/asap7/paola_mca/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/paola_mca.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/paola_mca.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# Port drive and load
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Link ports in scan shift
[[timing.port]]
name = ["est_*"]
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["rpt_*"]
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Scan ports
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SRAM simulation model
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"
