# smew-mstb port partition, as implemented
include = ["signoff/mstb_port.limits.toml", "signoff/mstb_port_sources.toml"]
design = "designs/mstb_port.json"

[files]
synth = "build/mstb_port/1_synth.v"
odb = "build/mstb_port/6_final.odb"
gds = "build/mstb_port/6_final.gds"

# stream buffers, two per stream
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SDP template store
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# Inputs of the interface that this partition does not use
[[allow]]
what = "unread_input"
names = ["pl_mtp_start", "pl_slot"]
reason = "the payload bus carries each beat's MTP position for every partition, but a partition follows MTPs by its own table and the epoch bit, so it reads neither field"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration addresses are byte addresses of 32-bit registers, so bits 1 and 0 are always zero"

[[mode]]
name = "func"
sdc = ["constraints/mstb_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mstb_port.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Port budgets, derived in the flow documentation from the top's placement.
# Registered inputs: the top's wire takes 650 ps of the cycle.
[[timing.port]]
name = ["pl_*", "cfg_*", "link_rst_n"]
input_ns = [0.0, 0.65]
driver = "BUFx4f_ASAP7_75t_R"

# Status outputs back to the spine
[[timing.port]]
name = ["sts_*"]
output_ns = [0.0, 0.65]
load_ff = 2

# Lane outputs: 400 ps outside the die and 50 ps for the top's buffer
[[timing.port]]
name = ["dn_data*", "dn_valid"]
output_ns = [0.0, 0.45]
load_ff = 2

# Lane ready loads the output stage directly
[[timing.port]]
name = ["dn_ready"]
input_ns = [0.0, 0.45]
driver = "BUFx4f_ASAP7_75t_R"

# Scan enable and scan data
[[timing.port]]
name = ["scan_en"]
input_ns = [0.0, 0.40]
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]
load_ff = 2

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]
load_ff = 2

# Link clock, driven from the top's tree
[[timing.port]]
name = ["link_clk"]
driver = "BUFx4f_ASAP7_75t_R"
