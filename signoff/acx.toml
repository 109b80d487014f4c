include = "signoff/acx.limits.toml"
design = "design.json"

[files]
synth = "build/acx/synth/acx.v"
def = "build/acx/final/acx.def"
gds = "build/acx/final/acx.gds"

# the first mode is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# memory bist bus, north edge, timed like the host port
[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.9]

# scan ports, against the clock of their chain
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# functional ports while the chains shift
[[timing.port]]
name = ["host_*", "s_axis_*", "m_axis_*", "ring_in_*", "ring_out_*", "bist_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[allow]]
what = "unread_input"
names = [
    "host_req_op_a[11]", "host_req_op_a[12]", "host_req_op_a[13]", "host_req_op_a[14]",
    "host_req_op_a[15]", "host_req_op_a[17]", "host_req_op_a[18]", "host_req_op_a[19]",
    "host_req_op_a[20]", "host_req_op_a[21]", "host_req_op_a[22]", "host_req_op_a[23]",
    "host_req_op_a[24]", "host_req_op_a[25]", "host_req_op_a[26]", "host_req_op_a[27]",
    "host_req_op_a[28]", "host_req_op_a[29]", "host_req_op_a[30]", "host_req_op_a[31]",
]
reason = "no function reads operand A bits 11 to 15 and 17 to 31, which the interface ignores"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and the chains are stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the reset pins drive the flops, and the tester holds both resets released while the chains shift"

# register ring handshake: request, acknowledge and the core's running flag
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.regs_req*", "u_core_regs.regs_ack*", "u_core_regs.core_running*"]
reason = "one-bit levels into acx_sync two-flop synchronizers in the receiving domain"

# held data of the handshake
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.regs_address*", "u_ring_node.regs_write*", "u_core_regs.regs_read_data*"]
reason = "address, write flag and data are held from before the request rises until the acknowledge returns, and are loaded only behind the synchronized request or acknowledge"
