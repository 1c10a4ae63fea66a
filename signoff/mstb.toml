# smew-mstb top level, as implemented
include = "signoff/mstb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mstb/1_synth.v"
odb = "build/mstb/6_final.odb"
gds = "build/mstb/6_final.gds"

# Release 1.1: release 1.0's routed top (commit 062e951, built from that
# commit's files by flow/release.mk) with the STATUS read cones of the new
# RTL copied in by a functional ECO (flow/scripts/eco_patch.py,
# flow/scripts/eco_functional.tcl)
[frozen]
start = "build/mstb/start.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_ahb_slave/_638_", "u_ahb_slave/_639_", "u_ahb_slave/_640_", "u_ahb_slave/_641_",
  "u_ahb_slave/_642_", "u_ahb_slave/_644_", "u_ahb_slave/_645_", "u_ahb_slave/_646_",
  "u_ahb_slave/_647_", "u_ahb_slave/_648_",
  "u_reg_bridge/_2936_", "u_reg_bridge/_2937_", "u_reg_bridge/_2939_", "u_reg_bridge/_2940_",
]
reason = "the 14 gates named are the old cones of ahb_hrdata[1] and [2], left without a load by the patch and swept (build/mstb/reports/7_patch.txt lists them)"

# codeword stores, one per lane
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# SDP template store inside each partition
[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# hardened port partition, placed four times
[[macro]]
name = "mstb_port"
lef = "build/mstb_port/mstb_port.lef"
gds = "build/mstb_port/6_final.gds"
lib = { slow = "build/mstb_port/mstb_port_ss.lib", fast = "build/mstb_port/mstb_port_ff.lib", typical = "build/mstb_port/mstb_port_tt.lib" }

# AHB-Lite transfer type bit that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave answers SEQ and NONSEQ transfers alike and treats IDLE and BUSY alike, so HTRANS[1] alone decides whether a transfer starts"

# Crossings between link_clk and fabric_clk, and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_lane_merge.link_up", "u_rx_pair0.g_lane[*].u_lane_rx.locked_status", "u_rx_pair1.g_lane[*].u_lane_rx.locked_status", "u_port2.sts_flags[0]", "u_port3.sts_flags[0]", "u_sts_pipe0.q[0]", "u_sts_pipe1.q[0]", "u_slot_mapper.switch_pending", "u_reg_bridge.switch_done_toggle", "u_reg_bridge.switch_active", "u_reg_bridge.u_command_fifo.read_gray", "u_reg_bridge.u_command_fifo.write_gray", "u_reg_bridge.u_response_fifo.read_gray", "u_reg_bridge.u_response_fifo.write_gray"]
reason = "link up, each lane's locked flag (a register of its state's decode), switch pending, each partition's pending flag and the switch in progress are levels, switch done is a toggle, and the FIFO pointers are Gray coded, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.u_command_fifo.entries", "u_reg_bridge.u_response_fifo.entries"]
reason = "FIFO words, read only once the synchronized write pointer shows them and held until the synchronized read pointer frees them"

[[crossing]]
scheme = "reset"
from = ["link_rst_n"]
reason = "link_rst_n reaches only its reset synchronizers, one in each clock domain"

[[crossing]]
scheme = "synchroniser"
from = ["fabric_rst_n"]
to = ["u_reg_bridge.u_fabric_reset_sync.stage1"]
reason = "fabric_rst_n is a synchronous AHB input in the fabric domain; only its copy into the link domain crosses, through a two-flop synchronizer, so that the link side takes it on a link clock edge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_port*.scan_in"]
reason = "scan data into the partitions' chains, which only shift mode clocks through; in func scan_en is 0 and the chains' scan inputs are deselected (make scan-paths)"

[[mode]]
name = "func"
sdc = ["constraints/mstb.sdc", "constraints/mstb_scan_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mstb.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# Budgets that the specification leaves to the design, derived in the flow
# documentation. Downstream ready: like the lane outputs, 400 ps outside.
[[timing.port]]
name = ["dn*_ready"]
input_ns = [0.0, 0.40]

# Fabric reset is an AHB input, timed like the others
[[timing.port]]
name = ["fabric_rst_n"]
input_ns = [0.0, 1.8]

# The shift mode keeps the functional port budgets
[[timing.port]]
name = ["up_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = ["dn*_data*", "dn*_valid*"]
modes = ["shift"]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Scan control from the tester
[[timing.port]]
name = ["scan_en", "test_mode"]
input_ns = [0.0, 0.20]

# Scan data: half the period each side, in both modes
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Drivers and loads of every port
[[timing.port]]
name = ["up_*", "dn*_ready", "ahb_*", "fabric_rst_n", "link_rst_n", "scan_*", "test_mode", "link_clk", "fabric_clk"]
driver = "BUFx4f_ASAP7_75t_R"

[[timing.port]]
name = ["dn*_data*", "dn*_valid", "ahb_hrdata*", "ahb_hreadyout", "ahb_hresp", "scan_out*"]
load_ff = 5

# Bump feed points, generated by scripts/power_sources.py from the grid settings
[power]
# Bumps at 40 um on 20 um pads, a VDD bump at (127.008, 10.08).
# Each pad feeds its net's M9 straps at their crossings with the net's M8 straps.
sources.VDD = [
  ["M9", 2.196, 44.756],
  ["M9", 2.196, 50.836],
  ["M9", 2.196, 56.916],
  ["M9", 2.196, 123.796],
  ["M9", 2.196, 129.876],
  ["M9", 2.196, 135.956],
  ["M9", 2.196, 202.836],
  ["M9", 2.196, 208.916],
  ["M9", 2.196, 214.996],
  ["M9", 2.196, 281.876],
  ["M9", 2.196, 287.956],
  ["M9", 2.196, 294.036],
  ["M9", 2.196, 360.916],
  ["M9", 2.196, 366.996],
  ["M9", 2.196, 373.076],
  ["M9", 8.276, 44.756],
  ["M9", 8.276, 50.836],
  ["M9", 8.276, 56.916],
  ["M9", 8.276, 123.796],
  ["M9", 8.276, 129.876],
  ["M9", 8.276, 135.956],
  ["M9", 8.276, 202.836],
  ["M9", 8.276, 208.916],
  ["M9", 8.276, 214.996],
  ["M9", 8.276, 281.876],
  ["M9", 8.276, 287.956],
  ["M9", 8.276, 294.036],
  ["M9", 8.276, 360.916],
  ["M9", 8.276, 366.996],
  ["M9", 8.276, 373.076],
  ["M9", 14.356, 44.756],
  ["M9", 14.356, 50.836],
  ["M9", 14.356, 56.916],
  ["M9", 14.356, 123.796],
  ["M9", 14.356, 129.876],
  ["M9", 14.356, 135.956],
  ["M9", 14.356, 202.836],
  ["M9", 14.356, 208.916],
  ["M9", 14.356, 214.996],
  ["M9", 14.356, 281.876],
  ["M9", 14.356, 287.956],
  ["M9", 14.356, 294.036],
  ["M9", 14.356, 360.916],
  ["M9", 14.356, 366.996],
  ["M9", 14.356, 373.076],
  ["M9", 38.676, 2.196],
  ["M9", 38.676, 8.276],
  ["M9", 38.676, 14.356],
  ["M9", 38.676, 81.236],
  ["M9", 38.676, 87.316],
  ["M9", 38.676, 93.396],
  ["M9", 38.676, 99.476],
  ["M9", 38.676, 160.276],
  ["M9", 38.676, 166.356],
  ["M9", 38.676, 172.436],
  ["M9", 38.676, 178.516],
  ["M9", 38.676, 245.396],
  ["M9", 38.676, 251.476],
  ["M9", 38.676, 257.556],
  ["M9", 38.676, 324.436],
  ["M9", 38.676, 330.516],
  ["M9", 38.676, 336.596],
  ["M9", 44.756, 2.196],
  ["M9", 44.756, 8.276],
  ["M9", 44.756, 14.356],
  ["M9", 44.756, 81.236],
  ["M9", 44.756, 87.316],
  ["M9", 44.756, 93.396],
  ["M9", 44.756, 99.476],
  ["M9", 44.756, 160.276],
  ["M9", 44.756, 166.356],
  ["M9", 44.756, 172.436],
  ["M9", 44.756, 178.516],
  ["M9", 44.756, 245.396],
  ["M9", 44.756, 251.476],
  ["M9", 44.756, 257.556],
  ["M9", 44.756, 324.436],
  ["M9", 44.756, 330.516],
  ["M9", 44.756, 336.596],
  ["M9", 50.836, 2.196],
  ["M9", 50.836, 8.276],
  ["M9", 50.836, 14.356],
  ["M9", 50.836, 81.236],
  ["M9", 50.836, 87.316],
  ["M9", 50.836, 93.396],
  ["M9", 50.836, 99.476],
  ["M9", 50.836, 160.276],
  ["M9", 50.836, 166.356],
  ["M9", 50.836, 172.436],
  ["M9", 50.836, 178.516],
  ["M9", 50.836, 245.396],
  ["M9", 50.836, 251.476],
  ["M9", 50.836, 257.556],
  ["M9", 50.836, 324.436],
  ["M9", 50.836, 330.516],
  ["M9", 50.836, 336.596],
  ["M9", 56.916, 2.196],
  ["M9", 56.916, 8.276],
  ["M9", 56.916, 14.356],
  ["M9", 56.916, 81.236],
  ["M9", 56.916, 87.316],
  ["M9", 56.916, 93.396],
  ["M9", 56.916, 99.476],
  ["M9", 56.916, 160.276],
  ["M9", 56.916, 166.356],
  ["M9", 56.916, 172.436],
  ["M9", 56.916, 178.516],
  ["M9", 56.916, 245.396],
  ["M9", 56.916, 251.476],
  ["M9", 56.916, 257.556],
  ["M9", 56.916, 324.436],
  ["M9", 56.916, 330.516],
  ["M9", 56.916, 336.596],
  ["M9", 81.236, 44.756],
  ["M9", 81.236, 50.836],
  ["M9", 81.236, 56.916],
  ["M9", 81.236, 123.796],
  ["M9", 81.236, 129.876],
  ["M9", 81.236, 135.956],
  ["M9", 81.236, 202.836],
  ["M9", 81.236, 208.916],
  ["M9", 81.236, 214.996],
  ["M9", 81.236, 281.876],
  ["M9", 81.236, 287.956],
  ["M9", 81.236, 294.036],
  ["M9", 81.236, 360.916],
  ["M9", 81.236, 366.996],
  ["M9", 81.236, 373.076],
  ["M9", 87.316, 44.756],
  ["M9", 87.316, 50.836],
  ["M9", 87.316, 56.916],
  ["M9", 87.316, 123.796],
  ["M9", 87.316, 129.876],
  ["M9", 87.316, 135.956],
  ["M9", 87.316, 202.836],
  ["M9", 87.316, 208.916],
  ["M9", 87.316, 214.996],
  ["M9", 87.316, 281.876],
  ["M9", 87.316, 287.956],
  ["M9", 87.316, 294.036],
  ["M9", 87.316, 360.916],
  ["M9", 87.316, 366.996],
  ["M9", 87.316, 373.076],
  ["M9", 93.396, 44.756],
  ["M9", 93.396, 50.836],
  ["M9", 93.396, 56.916],
  ["M9", 93.396, 123.796],
  ["M9", 93.396, 129.876],
  ["M9", 93.396, 135.956],
  ["M9", 93.396, 202.836],
  ["M9", 93.396, 208.916],
  ["M9", 93.396, 214.996],
  ["M9", 93.396, 281.876],
  ["M9", 93.396, 287.956],
  ["M9", 93.396, 294.036],
  ["M9", 93.396, 360.916],
  ["M9", 93.396, 366.996],
  ["M9", 93.396, 373.076],
  ["M9", 117.716, 2.196],
  ["M9", 117.716, 8.276],
  ["M9", 117.716, 14.356],
  ["M9", 117.716, 81.236],
  ["M9", 117.716, 87.316],
  ["M9", 117.716, 93.396],
  ["M9", 117.716, 99.476],
  ["M9", 117.716, 160.276],
  ["M9", 117.716, 166.356],
  ["M9", 117.716, 172.436],
  ["M9", 117.716, 178.516],
  ["M9", 117.716, 245.396],
  ["M9", 117.716, 251.476],
  ["M9", 117.716, 257.556],
  ["M9", 117.716, 324.436],
  ["M9", 117.716, 330.516],
  ["M9", 117.716, 336.596],
  ["M9", 123.796, 2.196],
  ["M9", 123.796, 8.276],
  ["M9", 123.796, 14.356],
  ["M9", 123.796, 81.236],
  ["M9", 123.796, 87.316],
  ["M9", 123.796, 93.396],
  ["M9", 123.796, 99.476],
  ["M9", 123.796, 160.276],
  ["M9", 123.796, 166.356],
  ["M9", 123.796, 172.436],
  ["M9", 123.796, 178.516],
  ["M9", 123.796, 245.396],
  ["M9", 123.796, 251.476],
  ["M9", 123.796, 257.556],
  ["M9", 123.796, 324.436],
  ["M9", 123.796, 330.516],
  ["M9", 123.796, 336.596],
  ["M9", 129.876, 2.196],
  ["M9", 129.876, 8.276],
  ["M9", 129.876, 14.356],
  ["M9", 129.876, 81.236],
  ["M9", 129.876, 87.316],
  ["M9", 129.876, 93.396],
  ["M9", 129.876, 99.476],
  ["M9", 129.876, 160.276],
  ["M9", 129.876, 166.356],
  ["M9", 129.876, 172.436],
  ["M9", 129.876, 178.516],
  ["M9", 129.876, 245.396],
  ["M9", 129.876, 251.476],
  ["M9", 129.876, 257.556],
  ["M9", 129.876, 324.436],
  ["M9", 129.876, 330.516],
  ["M9", 129.876, 336.596],
  ["M9", 135.956, 2.196],
  ["M9", 135.956, 8.276],
  ["M9", 135.956, 14.356],
  ["M9", 135.956, 81.236],
  ["M9", 135.956, 87.316],
  ["M9", 135.956, 93.396],
  ["M9", 135.956, 99.476],
  ["M9", 135.956, 160.276],
  ["M9", 135.956, 166.356],
  ["M9", 135.956, 172.436],
  ["M9", 135.956, 178.516],
  ["M9", 135.956, 245.396],
  ["M9", 135.956, 251.476],
  ["M9", 135.956, 257.556],
  ["M9", 135.956, 324.436],
  ["M9", 135.956, 330.516],
  ["M9", 135.956, 336.596],
  ["M9", 160.276, 44.756],
  ["M9", 160.276, 50.836],
  ["M9", 160.276, 56.916],
  ["M9", 160.276, 123.796],
  ["M9", 160.276, 129.876],
  ["M9", 160.276, 135.956],
  ["M9", 160.276, 202.836],
  ["M9", 160.276, 208.916],
  ["M9", 160.276, 214.996],
  ["M9", 160.276, 281.876],
  ["M9", 160.276, 287.956],
  ["M9", 160.276, 294.036],
  ["M9", 160.276, 360.916],
  ["M9", 160.276, 366.996],
  ["M9", 160.276, 373.076],
  ["M9", 166.356, 44.756],
  ["M9", 166.356, 50.836],
  ["M9", 166.356, 56.916],
  ["M9", 166.356, 123.796],
  ["M9", 166.356, 129.876],
  ["M9", 166.356, 135.956],
  ["M9", 166.356, 202.836],
  ["M9", 166.356, 208.916],
  ["M9", 166.356, 214.996],
  ["M9", 166.356, 281.876],
  ["M9", 166.356, 287.956],
  ["M9", 166.356, 294.036],
  ["M9", 166.356, 360.916],
  ["M9", 166.356, 366.996],
  ["M9", 166.356, 373.076],
  ["M9", 172.436, 44.756],
  ["M9", 172.436, 50.836],
  ["M9", 172.436, 56.916],
  ["M9", 172.436, 123.796],
  ["M9", 172.436, 129.876],
  ["M9", 172.436, 135.956],
  ["M9", 172.436, 202.836],
  ["M9", 172.436, 208.916],
  ["M9", 172.436, 214.996],
  ["M9", 172.436, 281.876],
  ["M9", 172.436, 287.956],
  ["M9", 172.436, 294.036],
  ["M9", 172.436, 360.916],
  ["M9", 172.436, 366.996],
  ["M9", 172.436, 373.076],
  ["M9", 202.836, 2.196],
  ["M9", 202.836, 8.276],
  ["M9", 202.836, 14.356],
  ["M9", 202.836, 81.236],
  ["M9", 202.836, 87.316],
  ["M9", 202.836, 93.396],
  ["M9", 202.836, 99.476],
  ["M9", 202.836, 160.276],
  ["M9", 202.836, 166.356],
  ["M9", 202.836, 172.436],
  ["M9", 202.836, 178.516],
  ["M9", 202.836, 245.396],
  ["M9", 202.836, 251.476],
  ["M9", 202.836, 257.556],
  ["M9", 202.836, 324.436],
  ["M9", 202.836, 330.516],
  ["M9", 202.836, 336.596],
  ["M9", 208.916, 2.196],
  ["M9", 208.916, 8.276],
  ["M9", 208.916, 14.356],
  ["M9", 208.916, 81.236],
  ["M9", 208.916, 87.316],
  ["M9", 208.916, 93.396],
  ["M9", 208.916, 99.476],
  ["M9", 208.916, 160.276],
  ["M9", 208.916, 166.356],
  ["M9", 208.916, 172.436],
  ["M9", 208.916, 178.516],
  ["M9", 208.916, 245.396],
  ["M9", 208.916, 251.476],
  ["M9", 208.916, 257.556],
  ["M9", 208.916, 324.436],
  ["M9", 208.916, 330.516],
  ["M9", 208.916, 336.596],
  ["M9", 214.996, 2.196],
  ["M9", 214.996, 8.276],
  ["M9", 214.996, 14.356],
  ["M9", 214.996, 81.236],
  ["M9", 214.996, 87.316],
  ["M9", 214.996, 93.396],
  ["M9", 214.996, 99.476],
  ["M9", 214.996, 160.276],
  ["M9", 214.996, 166.356],
  ["M9", 214.996, 172.436],
  ["M9", 214.996, 178.516],
  ["M9", 214.996, 245.396],
  ["M9", 214.996, 251.476],
  ["M9", 214.996, 257.556],
  ["M9", 214.996, 324.436],
  ["M9", 214.996, 330.516],
  ["M9", 214.996, 336.596],
  ["M9", 239.316, 44.756],
  ["M9", 239.316, 50.836],
  ["M9", 239.316, 56.916],
  ["M9", 239.316, 123.796],
  ["M9", 239.316, 129.876],
  ["M9", 239.316, 135.956],
  ["M9", 239.316, 202.836],
  ["M9", 239.316, 208.916],
  ["M9", 239.316, 214.996],
  ["M9", 239.316, 281.876],
  ["M9", 239.316, 287.956],
  ["M9", 239.316, 294.036],
  ["M9", 239.316, 360.916],
  ["M9", 239.316, 366.996],
  ["M9", 239.316, 373.076],
  ["M9", 245.396, 44.756],
  ["M9", 245.396, 50.836],
  ["M9", 245.396, 56.916],
  ["M9", 245.396, 123.796],
  ["M9", 245.396, 129.876],
  ["M9", 245.396, 135.956],
  ["M9", 245.396, 202.836],
  ["M9", 245.396, 208.916],
  ["M9", 245.396, 214.996],
  ["M9", 245.396, 281.876],
  ["M9", 245.396, 287.956],
  ["M9", 245.396, 294.036],
  ["M9", 245.396, 360.916],
  ["M9", 245.396, 366.996],
  ["M9", 245.396, 373.076],
  ["M9", 251.476, 44.756],
  ["M9", 251.476, 50.836],
  ["M9", 251.476, 56.916],
  ["M9", 251.476, 123.796],
  ["M9", 251.476, 129.876],
  ["M9", 251.476, 135.956],
  ["M9", 251.476, 202.836],
  ["M9", 251.476, 208.916],
  ["M9", 251.476, 214.996],
  ["M9", 251.476, 281.876],
  ["M9", 251.476, 287.956],
  ["M9", 251.476, 294.036],
  ["M9", 251.476, 360.916],
  ["M9", 251.476, 366.996],
  ["M9", 251.476, 373.076],
]
sources.VSS = [
  ["M9", 5.236, 5.236],
  ["M9", 5.236, 11.316],
  ["M9", 5.236, 17.396],
  ["M9", 5.236, 84.276],
  ["M9", 5.236, 90.356],
  ["M9", 5.236, 96.436],
  ["M9", 5.236, 163.316],
  ["M9", 5.236, 169.396],
  ["M9", 5.236, 175.476],
  ["M9", 5.236, 242.356],
  ["M9", 5.236, 248.436],
  ["M9", 5.236, 254.516],
  ["M9", 5.236, 321.396],
  ["M9", 5.236, 327.476],
  ["M9", 5.236, 333.556],
  ["M9", 5.236, 339.636],
  ["M9", 11.316, 5.236],
  ["M9", 11.316, 11.316],
  ["M9", 11.316, 17.396],
  ["M9", 11.316, 84.276],
  ["M9", 11.316, 90.356],
  ["M9", 11.316, 96.436],
  ["M9", 11.316, 163.316],
  ["M9", 11.316, 169.396],
  ["M9", 11.316, 175.476],
  ["M9", 11.316, 242.356],
  ["M9", 11.316, 248.436],
  ["M9", 11.316, 254.516],
  ["M9", 11.316, 321.396],
  ["M9", 11.316, 327.476],
  ["M9", 11.316, 333.556],
  ["M9", 11.316, 339.636],
  ["M9", 41.716, 41.716],
  ["M9", 41.716, 47.796],
  ["M9", 41.716, 53.876],
  ["M9", 41.716, 59.956],
  ["M9", 41.716, 120.756],
  ["M9", 41.716, 126.836],
  ["M9", 41.716, 132.916],
  ["M9", 41.716, 138.996],
  ["M9", 41.716, 205.876],
  ["M9", 41.716, 211.956],
  ["M9", 41.716, 218.036],
  ["M9", 41.716, 284.916],
  ["M9", 41.716, 290.996],
  ["M9", 41.716, 297.076],
  ["M9", 41.716, 363.956],
  ["M9", 41.716, 370.036],
  ["M9", 41.716, 376.116],
  ["M9", 47.796, 41.716],
  ["M9", 47.796, 47.796],
  ["M9", 47.796, 53.876],
  ["M9", 47.796, 59.956],
  ["M9", 47.796, 120.756],
  ["M9", 47.796, 126.836],
  ["M9", 47.796, 132.916],
  ["M9", 47.796, 138.996],
  ["M9", 47.796, 205.876],
  ["M9", 47.796, 211.956],
  ["M9", 47.796, 218.036],
  ["M9", 47.796, 284.916],
  ["M9", 47.796, 290.996],
  ["M9", 47.796, 297.076],
  ["M9", 47.796, 363.956],
  ["M9", 47.796, 370.036],
  ["M9", 47.796, 376.116],
  ["M9", 53.876, 41.716],
  ["M9", 53.876, 47.796],
  ["M9", 53.876, 53.876],
  ["M9", 53.876, 59.956],
  ["M9", 53.876, 120.756],
  ["M9", 53.876, 126.836],
  ["M9", 53.876, 132.916],
  ["M9", 53.876, 138.996],
  ["M9", 53.876, 205.876],
  ["M9", 53.876, 211.956],
  ["M9", 53.876, 218.036],
  ["M9", 53.876, 284.916],
  ["M9", 53.876, 290.996],
  ["M9", 53.876, 297.076],
  ["M9", 53.876, 363.956],
  ["M9", 53.876, 370.036],
  ["M9", 53.876, 376.116],
  ["M9", 78.196, 5.236],
  ["M9", 78.196, 11.316],
  ["M9", 78.196, 17.396],
  ["M9", 78.196, 84.276],
  ["M9", 78.196, 90.356],
  ["M9", 78.196, 96.436],
  ["M9", 78.196, 163.316],
  ["M9", 78.196, 169.396],
  ["M9", 78.196, 175.476],
  ["M9", 78.196, 242.356],
  ["M9", 78.196, 248.436],
  ["M9", 78.196, 254.516],
  ["M9", 78.196, 321.396],
  ["M9", 78.196, 327.476],
  ["M9", 78.196, 333.556],
  ["M9", 78.196, 339.636],
  ["M9", 84.276, 5.236],
  ["M9", 84.276, 11.316],
  ["M9", 84.276, 17.396],
  ["M9", 84.276, 84.276],
  ["M9", 84.276, 90.356],
  ["M9", 84.276, 96.436],
  ["M9", 84.276, 163.316],
  ["M9", 84.276, 169.396],
  ["M9", 84.276, 175.476],
  ["M9", 84.276, 242.356],
  ["M9", 84.276, 248.436],
  ["M9", 84.276, 254.516],
  ["M9", 84.276, 321.396],
  ["M9", 84.276, 327.476],
  ["M9", 84.276, 333.556],
  ["M9", 84.276, 339.636],
  ["M9", 90.356, 5.236],
  ["M9", 90.356, 11.316],
  ["M9", 90.356, 17.396],
  ["M9", 90.356, 84.276],
  ["M9", 90.356, 90.356],
  ["M9", 90.356, 96.436],
  ["M9", 90.356, 163.316],
  ["M9", 90.356, 169.396],
  ["M9", 90.356, 175.476],
  ["M9", 90.356, 242.356],
  ["M9", 90.356, 248.436],
  ["M9", 90.356, 254.516],
  ["M9", 90.356, 321.396],
  ["M9", 90.356, 327.476],
  ["M9", 90.356, 333.556],
  ["M9", 90.356, 339.636],
  ["M9", 96.436, 5.236],
  ["M9", 96.436, 11.316],
  ["M9", 96.436, 17.396],
  ["M9", 96.436, 84.276],
  ["M9", 96.436, 90.356],
  ["M9", 96.436, 96.436],
  ["M9", 96.436, 163.316],
  ["M9", 96.436, 169.396],
  ["M9", 96.436, 175.476],
  ["M9", 96.436, 242.356],
  ["M9", 96.436, 248.436],
  ["M9", 96.436, 254.516],
  ["M9", 96.436, 321.396],
  ["M9", 96.436, 327.476],
  ["M9", 96.436, 333.556],
  ["M9", 96.436, 339.636],
  ["M9", 120.756, 41.716],
  ["M9", 120.756, 47.796],
  ["M9", 120.756, 53.876],
  ["M9", 120.756, 59.956],
  ["M9", 120.756, 120.756],
  ["M9", 120.756, 126.836],
  ["M9", 120.756, 132.916],
  ["M9", 120.756, 138.996],
  ["M9", 120.756, 205.876],
  ["M9", 120.756, 211.956],
  ["M9", 120.756, 218.036],
  ["M9", 120.756, 284.916],
  ["M9", 120.756, 290.996],
  ["M9", 120.756, 297.076],
  ["M9", 120.756, 363.956],
  ["M9", 120.756, 370.036],
  ["M9", 120.756, 376.116],
  ["M9", 126.836, 41.716],
  ["M9", 126.836, 47.796],
  ["M9", 126.836, 53.876],
  ["M9", 126.836, 59.956],
  ["M9", 126.836, 120.756],
  ["M9", 126.836, 126.836],
  ["M9", 126.836, 132.916],
  ["M9", 126.836, 138.996],
  ["M9", 126.836, 205.876],
  ["M9", 126.836, 211.956],
  ["M9", 126.836, 218.036],
  ["M9", 126.836, 284.916],
  ["M9", 126.836, 290.996],
  ["M9", 126.836, 297.076],
  ["M9", 126.836, 363.956],
  ["M9", 126.836, 370.036],
  ["M9", 126.836, 376.116],
  ["M9", 132.916, 41.716],
  ["M9", 132.916, 47.796],
  ["M9", 132.916, 53.876],
  ["M9", 132.916, 59.956],
  ["M9", 132.916, 120.756],
  ["M9", 132.916, 126.836],
  ["M9", 132.916, 132.916],
  ["M9", 132.916, 138.996],
  ["M9", 132.916, 205.876],
  ["M9", 132.916, 211.956],
  ["M9", 132.916, 218.036],
  ["M9", 132.916, 284.916],
  ["M9", 132.916, 290.996],
  ["M9", 132.916, 297.076],
  ["M9", 132.916, 363.956],
  ["M9", 132.916, 370.036],
  ["M9", 132.916, 376.116],
  ["M9", 157.236, 5.236],
  ["M9", 157.236, 11.316],
  ["M9", 157.236, 17.396],
  ["M9", 157.236, 84.276],
  ["M9", 157.236, 90.356],
  ["M9", 157.236, 96.436],
  ["M9", 157.236, 163.316],
  ["M9", 157.236, 169.396],
  ["M9", 157.236, 175.476],
  ["M9", 157.236, 242.356],
  ["M9", 157.236, 248.436],
  ["M9", 157.236, 254.516],
  ["M9", 157.236, 321.396],
  ["M9", 157.236, 327.476],
  ["M9", 157.236, 333.556],
  ["M9", 157.236, 339.636],
  ["M9", 163.316, 5.236],
  ["M9", 163.316, 11.316],
  ["M9", 163.316, 17.396],
  ["M9", 163.316, 84.276],
  ["M9", 163.316, 90.356],
  ["M9", 163.316, 96.436],
  ["M9", 163.316, 163.316],
  ["M9", 163.316, 169.396],
  ["M9", 163.316, 175.476],
  ["M9", 163.316, 242.356],
  ["M9", 163.316, 248.436],
  ["M9", 163.316, 254.516],
  ["M9", 163.316, 321.396],
  ["M9", 163.316, 327.476],
  ["M9", 163.316, 333.556],
  ["M9", 163.316, 339.636],
  ["M9", 169.396, 5.236],
  ["M9", 169.396, 11.316],
  ["M9", 169.396, 17.396],
  ["M9", 169.396, 84.276],
  ["M9", 169.396, 90.356],
  ["M9", 169.396, 96.436],
  ["M9", 169.396, 163.316],
  ["M9", 169.396, 169.396],
  ["M9", 169.396, 175.476],
  ["M9", 169.396, 242.356],
  ["M9", 169.396, 248.436],
  ["M9", 169.396, 254.516],
  ["M9", 169.396, 321.396],
  ["M9", 169.396, 327.476],
  ["M9", 169.396, 333.556],
  ["M9", 169.396, 339.636],
  ["M9", 175.476, 5.236],
  ["M9", 175.476, 11.316],
  ["M9", 175.476, 17.396],
  ["M9", 175.476, 84.276],
  ["M9", 175.476, 90.356],
  ["M9", 175.476, 96.436],
  ["M9", 175.476, 163.316],
  ["M9", 175.476, 169.396],
  ["M9", 175.476, 175.476],
  ["M9", 175.476, 242.356],
  ["M9", 175.476, 248.436],
  ["M9", 175.476, 254.516],
  ["M9", 175.476, 321.396],
  ["M9", 175.476, 327.476],
  ["M9", 175.476, 333.556],
  ["M9", 175.476, 339.636],
  ["M9", 199.796, 41.716],
  ["M9", 199.796, 47.796],
  ["M9", 199.796, 53.876],
  ["M9", 199.796, 59.956],
  ["M9", 199.796, 120.756],
  ["M9", 199.796, 126.836],
  ["M9", 199.796, 132.916],
  ["M9", 199.796, 138.996],
  ["M9", 199.796, 205.876],
  ["M9", 199.796, 211.956],
  ["M9", 199.796, 218.036],
  ["M9", 199.796, 284.916],
  ["M9", 199.796, 290.996],
  ["M9", 199.796, 297.076],
  ["M9", 199.796, 363.956],
  ["M9", 199.796, 370.036],
  ["M9", 199.796, 376.116],
  ["M9", 205.876, 41.716],
  ["M9", 205.876, 47.796],
  ["M9", 205.876, 53.876],
  ["M9", 205.876, 59.956],
  ["M9", 205.876, 120.756],
  ["M9", 205.876, 126.836],
  ["M9", 205.876, 132.916],
  ["M9", 205.876, 138.996],
  ["M9", 205.876, 205.876],
  ["M9", 205.876, 211.956],
  ["M9", 205.876, 218.036],
  ["M9", 205.876, 284.916],
  ["M9", 205.876, 290.996],
  ["M9", 205.876, 297.076],
  ["M9", 205.876, 363.956],
  ["M9", 205.876, 370.036],
  ["M9", 205.876, 376.116],
  ["M9", 211.956, 41.716],
  ["M9", 211.956, 47.796],
  ["M9", 211.956, 53.876],
  ["M9", 211.956, 59.956],
  ["M9", 211.956, 120.756],
  ["M9", 211.956, 126.836],
  ["M9", 211.956, 132.916],
  ["M9", 211.956, 138.996],
  ["M9", 211.956, 205.876],
  ["M9", 211.956, 211.956],
  ["M9", 211.956, 218.036],
  ["M9", 211.956, 284.916],
  ["M9", 211.956, 290.996],
  ["M9", 211.956, 297.076],
  ["M9", 211.956, 363.956],
  ["M9", 211.956, 370.036],
  ["M9", 211.956, 376.116],
  ["M9", 242.356, 5.236],
  ["M9", 242.356, 11.316],
  ["M9", 242.356, 17.396],
  ["M9", 242.356, 84.276],
  ["M9", 242.356, 90.356],
  ["M9", 242.356, 96.436],
  ["M9", 242.356, 163.316],
  ["M9", 242.356, 169.396],
  ["M9", 242.356, 175.476],
  ["M9", 242.356, 242.356],
  ["M9", 242.356, 248.436],
  ["M9", 242.356, 254.516],
  ["M9", 242.356, 321.396],
  ["M9", 242.356, 327.476],
  ["M9", 242.356, 333.556],
  ["M9", 242.356, 339.636],
  ["M9", 248.436, 5.236],
  ["M9", 248.436, 11.316],
  ["M9", 248.436, 17.396],
  ["M9", 248.436, 84.276],
  ["M9", 248.436, 90.356],
  ["M9", 248.436, 96.436],
  ["M9", 248.436, 163.316],
  ["M9", 248.436, 169.396],
  ["M9", 248.436, 175.476],
  ["M9", 248.436, 242.356],
  ["M9", 248.436, 248.436],
  ["M9", 248.436, 254.516],
  ["M9", 248.436, 321.396],
  ["M9", 248.436, 327.476],
  ["M9", 248.436, 333.556],
  ["M9", 248.436, 339.636],
]
