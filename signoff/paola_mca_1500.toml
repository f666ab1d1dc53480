# Paola-MCA 1,500 MHz grade sign-off configuration

include = "signoff/paola_mca_1500.limits.toml"
design = "designs/paola_mca_1500.json"

[files]
synth = "build/g1500/synth/paola_mca.v"
def = "build/g1500/flow/results/asap7/paola_mca/base/6_final.def"
gds = "build/g1500/flow/results/asap7/paola_mca/base/6_final.gds"

# Updated Liberty and extraction rules
[[corner]]
name = "SS"
lib = ["build/kit/lib/asap7sc7p5t_*_SS_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/lib/asap7sc7p5t_*_TT_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/lib/asap7sc7p5t_*_FF_nldm_*.lib"]
rcx = "build/kit/rcx_patterns.rules"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/paola_mca.sdc"]
vars = { SIGNOFF_MODE = "func", PAOLA_GRADE = "1500" }

[[mode]]
name = "shift"
sdc = ["constraints/paola_mca.sdc"]
vars = { SIGNOFF_MODE = "shift", PAOLA_GRADE = "1500" }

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

# Register-port bits that no register holds
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register port takes word addresses, and the interface ignores address bits 1:0"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no register holds more than 14 bits, and the interface ignores the write data above them"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.commit_req", "u_regs.u_port.read_req", "u_regs.u_core.commit_ack", "u_regs.u_core.read_ack", "core_rst_delayed"]
reason = "the commit and read handshakes and the core's reset state each enter the other domain through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.shadow", "u_regs.u_port.read_index"]
reason = "the shadow settings and the read index stay still from before the request rises until the core's acknowledge has come back, and the core loads from them only when its synchronizer shows the request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.read_hold"]
to = ["u_regs.u_port.cfg_rdata"]
reason = "the read holding register stays still while the acknowledge is high, and the port loads cfg_rdata only when its synchronizer shows the acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers, so the reset pins reach the flops directly; the tester holds both resets steady while it shifts"

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset is synchronized in its own domain, on assertion and release, by a two-flop synchronizer"
