include = "signoff/acx_eco1.limits.toml"
# the patched copies of the RTL and of the top testbench, which make writes with the ECO (tools/eco.mk)
design = "build/acx_eco1/design.json"

# the synthesis of the patched copy, laid out as a new run of the block's flow on the released outline and pins
[files]
synth = "build/acx_eco1/synth/acx.v"
def = "build/acx_eco1/final/acx.def"
gds = "build/acx_eco1/final/acx.gds"

# The new run keeps the abstract of the rebuilt 1.2 database, so the chip's floorplan takes it unchanged.
[frozen]
start = "build/acx/final/acx.def"
keep = ["pins", "pin_order", "outline"]

# the first mode is the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's extra rules take 53 minutes at this size, so routine runs leave them out; make drc-full runs
# them on this level's GDS.
[decks]
extra_rules = false

# workload power with the units' clock gates, sign-off's power check on the workload run
[[goal]]
figure = "power_mw"
max = 48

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

# the chip feeds the TopMetal1 straps where its TopMetal2 straps cross them
[power]
# generated from the strap settings in flow/settings.tcl by python3 scripts/feed_points.py --write,
# which takes the outline from a DEF named with --def where the settings have none
sources.VDD = [
    ["TopMetal1", 35.28, 61.74], ["TopMetal1", 136.08, 61.74], ["TopMetal1", 236.88, 61.74], ["TopMetal1", 337.68, 61.74],
    ["TopMetal1", 438.48, 61.74], ["TopMetal1", 539.28, 61.74], ["TopMetal1", 640.08, 61.74], ["TopMetal1", 740.88, 61.74],
    ["TopMetal1", 841.68, 61.74], ["TopMetal1", 942.48, 61.74], ["TopMetal1", 1043.28, 61.74], ["TopMetal1", 1144.08, 61.74],
    ["TopMetal1", 1244.88, 61.74], ["TopMetal1", 1345.68, 61.74], ["TopMetal1", 1446.48, 61.74], ["TopMetal1", 1547.28, 61.74],
    ["TopMetal1", 1648.08, 61.74], ["TopMetal1", 1748.88, 61.74], ["TopMetal1", 1849.68, 61.74], ["TopMetal1", 1950.48, 61.74],
    ["TopMetal1", 2051.28, 61.74], ["TopMetal1", 35.28, 162.54], ["TopMetal1", 136.08, 162.54], ["TopMetal1", 236.88, 162.54],
    ["TopMetal1", 337.68, 162.54], ["TopMetal1", 438.48, 162.54], ["TopMetal1", 539.28, 162.54], ["TopMetal1", 640.08, 162.54],
    ["TopMetal1", 740.88, 162.54], ["TopMetal1", 841.68, 162.54], ["TopMetal1", 942.48, 162.54], ["TopMetal1", 1043.28, 162.54],
    ["TopMetal1", 1144.08, 162.54], ["TopMetal1", 1244.88, 162.54], ["TopMetal1", 1345.68, 162.54], ["TopMetal1", 1446.48, 162.54],
    ["TopMetal1", 1547.28, 162.54], ["TopMetal1", 1648.08, 162.54], ["TopMetal1", 1748.88, 162.54], ["TopMetal1", 1849.68, 162.54],
    ["TopMetal1", 1950.48, 162.54], ["TopMetal1", 2051.28, 162.54], ["TopMetal1", 35.28, 263.34], ["TopMetal1", 136.08, 263.34],
    ["TopMetal1", 236.88, 263.34], ["TopMetal1", 337.68, 263.34], ["TopMetal1", 438.48, 263.34], ["TopMetal1", 539.28, 263.34],
    ["TopMetal1", 640.08, 263.34], ["TopMetal1", 740.88, 263.34], ["TopMetal1", 841.68, 263.34], ["TopMetal1", 942.48, 263.34],
    ["TopMetal1", 1043.28, 263.34], ["TopMetal1", 1144.08, 263.34], ["TopMetal1", 1244.88, 263.34], ["TopMetal1", 1345.68, 263.34],
    ["TopMetal1", 1446.48, 263.34], ["TopMetal1", 1547.28, 263.34], ["TopMetal1", 1648.08, 263.34], ["TopMetal1", 1748.88, 263.34],
    ["TopMetal1", 1849.68, 263.34], ["TopMetal1", 1950.48, 263.34], ["TopMetal1", 2051.28, 263.34], ["TopMetal1", 35.28, 364.14],
    ["TopMetal1", 136.08, 364.14], ["TopMetal1", 236.88, 364.14], ["TopMetal1", 337.68, 364.14], ["TopMetal1", 438.48, 364.14],
    ["TopMetal1", 539.28, 364.14], ["TopMetal1", 640.08, 364.14], ["TopMetal1", 740.88, 364.14], ["TopMetal1", 841.68, 364.14],
    ["TopMetal1", 942.48, 364.14], ["TopMetal1", 1043.28, 364.14], ["TopMetal1", 1144.08, 364.14], ["TopMetal1", 1244.88, 364.14],
    ["TopMetal1", 1345.68, 364.14], ["TopMetal1", 1446.48, 364.14], ["TopMetal1", 1547.28, 364.14], ["TopMetal1", 1648.08, 364.14],
    ["TopMetal1", 1748.88, 364.14], ["TopMetal1", 1849.68, 364.14], ["TopMetal1", 1950.48, 364.14], ["TopMetal1", 2051.28, 364.14],
    ["TopMetal1", 35.28, 464.94], ["TopMetal1", 136.08, 464.94], ["TopMetal1", 236.88, 464.94], ["TopMetal1", 337.68, 464.94],
    ["TopMetal1", 438.48, 464.94], ["TopMetal1", 539.28, 464.94], ["TopMetal1", 640.08, 464.94], ["TopMetal1", 740.88, 464.94],
    ["TopMetal1", 841.68, 464.94], ["TopMetal1", 942.48, 464.94], ["TopMetal1", 1043.28, 464.94], ["TopMetal1", 1144.08, 464.94],
    ["TopMetal1", 1244.88, 464.94], ["TopMetal1", 1345.68, 464.94], ["TopMetal1", 1446.48, 464.94], ["TopMetal1", 1547.28, 464.94],
    ["TopMetal1", 1648.08, 464.94], ["TopMetal1", 1748.88, 464.94], ["TopMetal1", 1849.68, 464.94], ["TopMetal1", 1950.48, 464.94],
    ["TopMetal1", 2051.28, 464.94], ["TopMetal1", 35.28, 565.74], ["TopMetal1", 136.08, 565.74], ["TopMetal1", 236.88, 565.74],
    ["TopMetal1", 337.68, 565.74], ["TopMetal1", 438.48, 565.74], ["TopMetal1", 539.28, 565.74], ["TopMetal1", 640.08, 565.74],
    ["TopMetal1", 740.88, 565.74], ["TopMetal1", 841.68, 565.74], ["TopMetal1", 942.48, 565.74], ["TopMetal1", 1043.28, 565.74],
    ["TopMetal1", 1144.08, 565.74], ["TopMetal1", 1244.88, 565.74], ["TopMetal1", 1345.68, 565.74], ["TopMetal1", 1446.48, 565.74],
    ["TopMetal1", 1547.28, 565.74], ["TopMetal1", 1648.08, 565.74], ["TopMetal1", 1748.88, 565.74], ["TopMetal1", 1849.68, 565.74],
    ["TopMetal1", 1950.48, 565.74], ["TopMetal1", 2051.28, 565.74], ["TopMetal1", 35.28, 666.54], ["TopMetal1", 136.08, 666.54],
    ["TopMetal1", 236.88, 666.54], ["TopMetal1", 337.68, 666.54], ["TopMetal1", 438.48, 666.54], ["TopMetal1", 539.28, 666.54],
    ["TopMetal1", 640.08, 666.54], ["TopMetal1", 740.88, 666.54], ["TopMetal1", 841.68, 666.54], ["TopMetal1", 942.48, 666.54],
    ["TopMetal1", 1043.28, 666.54], ["TopMetal1", 1144.08, 666.54], ["TopMetal1", 1244.88, 666.54], ["TopMetal1", 1345.68, 666.54],
    ["TopMetal1", 1446.48, 666.54], ["TopMetal1", 1547.28, 666.54], ["TopMetal1", 1648.08, 666.54], ["TopMetal1", 1748.88, 666.54],
    ["TopMetal1", 1849.68, 666.54], ["TopMetal1", 1950.48, 666.54], ["TopMetal1", 2051.28, 666.54], ["TopMetal1", 35.28, 767.34],
    ["TopMetal1", 136.08, 767.34], ["TopMetal1", 236.88, 767.34], ["TopMetal1", 337.68, 767.34], ["TopMetal1", 438.48, 767.34],
    ["TopMetal1", 539.28, 767.34], ["TopMetal1", 640.08, 767.34], ["TopMetal1", 740.88, 767.34], ["TopMetal1", 841.68, 767.34],
    ["TopMetal1", 942.48, 767.34], ["TopMetal1", 1043.28, 767.34], ["TopMetal1", 1144.08, 767.34], ["TopMetal1", 1244.88, 767.34],
    ["TopMetal1", 1345.68, 767.34], ["TopMetal1", 1446.48, 767.34], ["TopMetal1", 1547.28, 767.34], ["TopMetal1", 1648.08, 767.34],
    ["TopMetal1", 1748.88, 767.34], ["TopMetal1", 1849.68, 767.34], ["TopMetal1", 1950.48, 767.34], ["TopMetal1", 2051.28, 767.34],
    ["TopMetal1", 35.28, 868.14], ["TopMetal1", 136.08, 868.14], ["TopMetal1", 236.88, 868.14], ["TopMetal1", 337.68, 868.14],
    ["TopMetal1", 438.48, 868.14], ["TopMetal1", 539.28, 868.14], ["TopMetal1", 640.08, 868.14], ["TopMetal1", 740.88, 868.14],
    ["TopMetal1", 841.68, 868.14], ["TopMetal1", 942.48, 868.14], ["TopMetal1", 1043.28, 868.14], ["TopMetal1", 1144.08, 868.14],
    ["TopMetal1", 1244.88, 868.14], ["TopMetal1", 1345.68, 868.14], ["TopMetal1", 1446.48, 868.14], ["TopMetal1", 1547.28, 868.14],
    ["TopMetal1", 1648.08, 868.14], ["TopMetal1", 1748.88, 868.14], ["TopMetal1", 1849.68, 868.14], ["TopMetal1", 1950.48, 868.14],
    ["TopMetal1", 2051.28, 868.14], ["TopMetal1", 35.28, 968.94], ["TopMetal1", 136.08, 968.94], ["TopMetal1", 236.88, 968.94],
    ["TopMetal1", 337.68, 968.94], ["TopMetal1", 438.48, 968.94], ["TopMetal1", 539.28, 968.94], ["TopMetal1", 640.08, 968.94],
    ["TopMetal1", 740.88, 968.94], ["TopMetal1", 841.68, 968.94], ["TopMetal1", 942.48, 968.94], ["TopMetal1", 1043.28, 968.94],
    ["TopMetal1", 1144.08, 968.94], ["TopMetal1", 1244.88, 968.94], ["TopMetal1", 1345.68, 968.94], ["TopMetal1", 1446.48, 968.94],
    ["TopMetal1", 1547.28, 968.94], ["TopMetal1", 1648.08, 968.94], ["TopMetal1", 1748.88, 968.94], ["TopMetal1", 1849.68, 968.94],
    ["TopMetal1", 1950.48, 968.94], ["TopMetal1", 2051.28, 968.94], ["TopMetal1", 35.28, 1069.74], ["TopMetal1", 136.08, 1069.74],
    ["TopMetal1", 236.88, 1069.74], ["TopMetal1", 337.68, 1069.74], ["TopMetal1", 438.48, 1069.74], ["TopMetal1", 539.28, 1069.74],
    ["TopMetal1", 640.08, 1069.74], ["TopMetal1", 740.88, 1069.74], ["TopMetal1", 841.68, 1069.74], ["TopMetal1", 942.48, 1069.74],
    ["TopMetal1", 1043.28, 1069.74], ["TopMetal1", 1144.08, 1069.74], ["TopMetal1", 1244.88, 1069.74], ["TopMetal1", 1345.68, 1069.74],
    ["TopMetal1", 1446.48, 1069.74], ["TopMetal1", 1547.28, 1069.74], ["TopMetal1", 1648.08, 1069.74], ["TopMetal1", 1748.88, 1069.74],
    ["TopMetal1", 1849.68, 1069.74], ["TopMetal1", 1950.48, 1069.74], ["TopMetal1", 2051.28, 1069.74], ["TopMetal1", 35.28, 1170.54],
    ["TopMetal1", 136.08, 1170.54], ["TopMetal1", 236.88, 1170.54], ["TopMetal1", 337.68, 1170.54], ["TopMetal1", 438.48, 1170.54],
    ["TopMetal1", 539.28, 1170.54], ["TopMetal1", 640.08, 1170.54], ["TopMetal1", 740.88, 1170.54], ["TopMetal1", 841.68, 1170.54],
    ["TopMetal1", 942.48, 1170.54], ["TopMetal1", 1043.28, 1170.54], ["TopMetal1", 1144.08, 1170.54], ["TopMetal1", 1244.88, 1170.54],
    ["TopMetal1", 1345.68, 1170.54], ["TopMetal1", 1446.48, 1170.54], ["TopMetal1", 1547.28, 1170.54], ["TopMetal1", 1648.08, 1170.54],
    ["TopMetal1", 1748.88, 1170.54], ["TopMetal1", 1849.68, 1170.54], ["TopMetal1", 1950.48, 1170.54], ["TopMetal1", 2051.28, 1170.54],
    ["TopMetal1", 35.28, 1271.34], ["TopMetal1", 136.08, 1271.34], ["TopMetal1", 236.88, 1271.34], ["TopMetal1", 337.68, 1271.34],
    ["TopMetal1", 438.48, 1271.34], ["TopMetal1", 539.28, 1271.34], ["TopMetal1", 640.08, 1271.34], ["TopMetal1", 740.88, 1271.34],
    ["TopMetal1", 841.68, 1271.34], ["TopMetal1", 942.48, 1271.34], ["TopMetal1", 1043.28, 1271.34], ["TopMetal1", 1144.08, 1271.34],
    ["TopMetal1", 1244.88, 1271.34], ["TopMetal1", 1345.68, 1271.34], ["TopMetal1", 1446.48, 1271.34], ["TopMetal1", 1547.28, 1271.34],
    ["TopMetal1", 1648.08, 1271.34], ["TopMetal1", 1748.88, 1271.34], ["TopMetal1", 1849.68, 1271.34], ["TopMetal1", 1950.48, 1271.34],
    ["TopMetal1", 2051.28, 1271.34], ["TopMetal1", 35.28, 1372.14], ["TopMetal1", 136.08, 1372.14], ["TopMetal1", 236.88, 1372.14],
    ["TopMetal1", 337.68, 1372.14], ["TopMetal1", 438.48, 1372.14], ["TopMetal1", 539.28, 1372.14], ["TopMetal1", 640.08, 1372.14],
    ["TopMetal1", 740.88, 1372.14], ["TopMetal1", 841.68, 1372.14], ["TopMetal1", 942.48, 1372.14], ["TopMetal1", 1043.28, 1372.14],
    ["TopMetal1", 1144.08, 1372.14], ["TopMetal1", 1244.88, 1372.14], ["TopMetal1", 1345.68, 1372.14], ["TopMetal1", 1446.48, 1372.14],
    ["TopMetal1", 1547.28, 1372.14], ["TopMetal1", 1648.08, 1372.14], ["TopMetal1", 1748.88, 1372.14], ["TopMetal1", 1849.68, 1372.14],
    ["TopMetal1", 1950.48, 1372.14], ["TopMetal1", 2051.28, 1372.14],
]
sources.VSS = [
    ["TopMetal1", 85.68, 61.74], ["TopMetal1", 186.48, 61.74], ["TopMetal1", 287.28, 61.74], ["TopMetal1", 388.08, 61.74],
    ["TopMetal1", 488.88, 61.74], ["TopMetal1", 589.68, 61.74], ["TopMetal1", 690.48, 61.74], ["TopMetal1", 791.28, 61.74],
    ["TopMetal1", 892.08, 61.74], ["TopMetal1", 992.88, 61.74], ["TopMetal1", 1093.68, 61.74], ["TopMetal1", 1194.48, 61.74],
    ["TopMetal1", 1295.28, 61.74], ["TopMetal1", 1396.08, 61.74], ["TopMetal1", 1496.88, 61.74], ["TopMetal1", 1597.68, 61.74],
    ["TopMetal1", 1698.48, 61.74], ["TopMetal1", 1799.28, 61.74], ["TopMetal1", 1900.08, 61.74], ["TopMetal1", 2000.88, 61.74],
    ["TopMetal1", 2101.68, 61.74], ["TopMetal1", 85.68, 162.54], ["TopMetal1", 186.48, 162.54], ["TopMetal1", 287.28, 162.54],
    ["TopMetal1", 388.08, 162.54], ["TopMetal1", 488.88, 162.54], ["TopMetal1", 589.68, 162.54], ["TopMetal1", 690.48, 162.54],
    ["TopMetal1", 791.28, 162.54], ["TopMetal1", 892.08, 162.54], ["TopMetal1", 992.88, 162.54], ["TopMetal1", 1093.68, 162.54],
    ["TopMetal1", 1194.48, 162.54], ["TopMetal1", 1295.28, 162.54], ["TopMetal1", 1396.08, 162.54], ["TopMetal1", 1496.88, 162.54],
    ["TopMetal1", 1597.68, 162.54], ["TopMetal1", 1698.48, 162.54], ["TopMetal1", 1799.28, 162.54], ["TopMetal1", 1900.08, 162.54],
    ["TopMetal1", 2000.88, 162.54], ["TopMetal1", 2101.68, 162.54], ["TopMetal1", 85.68, 263.34], ["TopMetal1", 186.48, 263.34],
    ["TopMetal1", 287.28, 263.34], ["TopMetal1", 388.08, 263.34], ["TopMetal1", 488.88, 263.34], ["TopMetal1", 589.68, 263.34],
    ["TopMetal1", 690.48, 263.34], ["TopMetal1", 791.28, 263.34], ["TopMetal1", 892.08, 263.34], ["TopMetal1", 992.88, 263.34],
    ["TopMetal1", 1093.68, 263.34], ["TopMetal1", 1194.48, 263.34], ["TopMetal1", 1295.28, 263.34], ["TopMetal1", 1396.08, 263.34],
    ["TopMetal1", 1496.88, 263.34], ["TopMetal1", 1597.68, 263.34], ["TopMetal1", 1698.48, 263.34], ["TopMetal1", 1799.28, 263.34],
    ["TopMetal1", 1900.08, 263.34], ["TopMetal1", 2000.88, 263.34], ["TopMetal1", 2101.68, 263.34], ["TopMetal1", 85.68, 364.14],
    ["TopMetal1", 186.48, 364.14], ["TopMetal1", 287.28, 364.14], ["TopMetal1", 388.08, 364.14], ["TopMetal1", 488.88, 364.14],
    ["TopMetal1", 589.68, 364.14], ["TopMetal1", 690.48, 364.14], ["TopMetal1", 791.28, 364.14], ["TopMetal1", 892.08, 364.14],
    ["TopMetal1", 992.88, 364.14], ["TopMetal1", 1093.68, 364.14], ["TopMetal1", 1194.48, 364.14], ["TopMetal1", 1295.28, 364.14],
    ["TopMetal1", 1396.08, 364.14], ["TopMetal1", 1496.88, 364.14], ["TopMetal1", 1597.68, 364.14], ["TopMetal1", 1698.48, 364.14],
    ["TopMetal1", 1799.28, 364.14], ["TopMetal1", 1900.08, 364.14], ["TopMetal1", 2000.88, 364.14], ["TopMetal1", 2101.68, 364.14],
    ["TopMetal1", 85.68, 464.94], ["TopMetal1", 186.48, 464.94], ["TopMetal1", 287.28, 464.94], ["TopMetal1", 388.08, 464.94],
    ["TopMetal1", 488.88, 464.94], ["TopMetal1", 589.68, 464.94], ["TopMetal1", 690.48, 464.94], ["TopMetal1", 791.28, 464.94],
    ["TopMetal1", 892.08, 464.94], ["TopMetal1", 992.88, 464.94], ["TopMetal1", 1093.68, 464.94], ["TopMetal1", 1194.48, 464.94],
    ["TopMetal1", 1295.28, 464.94], ["TopMetal1", 1396.08, 464.94], ["TopMetal1", 1496.88, 464.94], ["TopMetal1", 1597.68, 464.94],
    ["TopMetal1", 1698.48, 464.94], ["TopMetal1", 1799.28, 464.94], ["TopMetal1", 1900.08, 464.94], ["TopMetal1", 2000.88, 464.94],
    ["TopMetal1", 2101.68, 464.94], ["TopMetal1", 85.68, 565.74], ["TopMetal1", 186.48, 565.74], ["TopMetal1", 287.28, 565.74],
    ["TopMetal1", 388.08, 565.74], ["TopMetal1", 488.88, 565.74], ["TopMetal1", 589.68, 565.74], ["TopMetal1", 690.48, 565.74],
    ["TopMetal1", 791.28, 565.74], ["TopMetal1", 892.08, 565.74], ["TopMetal1", 992.88, 565.74], ["TopMetal1", 1093.68, 565.74],
    ["TopMetal1", 1194.48, 565.74], ["TopMetal1", 1295.28, 565.74], ["TopMetal1", 1396.08, 565.74], ["TopMetal1", 1496.88, 565.74],
    ["TopMetal1", 1597.68, 565.74], ["TopMetal1", 1698.48, 565.74], ["TopMetal1", 1799.28, 565.74], ["TopMetal1", 1900.08, 565.74],
    ["TopMetal1", 2000.88, 565.74], ["TopMetal1", 2101.68, 565.74], ["TopMetal1", 85.68, 666.54], ["TopMetal1", 186.48, 666.54],
    ["TopMetal1", 287.28, 666.54], ["TopMetal1", 388.08, 666.54], ["TopMetal1", 488.88, 666.54], ["TopMetal1", 589.68, 666.54],
    ["TopMetal1", 690.48, 666.54], ["TopMetal1", 791.28, 666.54], ["TopMetal1", 892.08, 666.54], ["TopMetal1", 992.88, 666.54],
    ["TopMetal1", 1093.68, 666.54], ["TopMetal1", 1194.48, 666.54], ["TopMetal1", 1295.28, 666.54], ["TopMetal1", 1396.08, 666.54],
    ["TopMetal1", 1496.88, 666.54], ["TopMetal1", 1597.68, 666.54], ["TopMetal1", 1698.48, 666.54], ["TopMetal1", 1799.28, 666.54],
    ["TopMetal1", 1900.08, 666.54], ["TopMetal1", 2000.88, 666.54], ["TopMetal1", 2101.68, 666.54], ["TopMetal1", 85.68, 767.34],
    ["TopMetal1", 186.48, 767.34], ["TopMetal1", 287.28, 767.34], ["TopMetal1", 388.08, 767.34], ["TopMetal1", 488.88, 767.34],
    ["TopMetal1", 589.68, 767.34], ["TopMetal1", 690.48, 767.34], ["TopMetal1", 791.28, 767.34], ["TopMetal1", 892.08, 767.34],
    ["TopMetal1", 992.88, 767.34], ["TopMetal1", 1093.68, 767.34], ["TopMetal1", 1194.48, 767.34], ["TopMetal1", 1295.28, 767.34],
    ["TopMetal1", 1396.08, 767.34], ["TopMetal1", 1496.88, 767.34], ["TopMetal1", 1597.68, 767.34], ["TopMetal1", 1698.48, 767.34],
    ["TopMetal1", 1799.28, 767.34], ["TopMetal1", 1900.08, 767.34], ["TopMetal1", 2000.88, 767.34], ["TopMetal1", 2101.68, 767.34],
    ["TopMetal1", 85.68, 868.14], ["TopMetal1", 186.48, 868.14], ["TopMetal1", 287.28, 868.14], ["TopMetal1", 388.08, 868.14],
    ["TopMetal1", 488.88, 868.14], ["TopMetal1", 589.68, 868.14], ["TopMetal1", 690.48, 868.14], ["TopMetal1", 791.28, 868.14],
    ["TopMetal1", 892.08, 868.14], ["TopMetal1", 992.88, 868.14], ["TopMetal1", 1093.68, 868.14], ["TopMetal1", 1194.48, 868.14],
    ["TopMetal1", 1295.28, 868.14], ["TopMetal1", 1396.08, 868.14], ["TopMetal1", 1496.88, 868.14], ["TopMetal1", 1597.68, 868.14],
    ["TopMetal1", 1698.48, 868.14], ["TopMetal1", 1799.28, 868.14], ["TopMetal1", 1900.08, 868.14], ["TopMetal1", 2000.88, 868.14],
    ["TopMetal1", 2101.68, 868.14], ["TopMetal1", 85.68, 968.94], ["TopMetal1", 186.48, 968.94], ["TopMetal1", 287.28, 968.94],
    ["TopMetal1", 388.08, 968.94], ["TopMetal1", 488.88, 968.94], ["TopMetal1", 589.68, 968.94], ["TopMetal1", 690.48, 968.94],
    ["TopMetal1", 791.28, 968.94], ["TopMetal1", 892.08, 968.94], ["TopMetal1", 992.88, 968.94], ["TopMetal1", 1093.68, 968.94],
    ["TopMetal1", 1194.48, 968.94], ["TopMetal1", 1295.28, 968.94], ["TopMetal1", 1396.08, 968.94], ["TopMetal1", 1496.88, 968.94],
    ["TopMetal1", 1597.68, 968.94], ["TopMetal1", 1698.48, 968.94], ["TopMetal1", 1799.28, 968.94], ["TopMetal1", 1900.08, 968.94],
    ["TopMetal1", 2000.88, 968.94], ["TopMetal1", 2101.68, 968.94], ["TopMetal1", 85.68, 1069.74], ["TopMetal1", 186.48, 1069.74],
    ["TopMetal1", 287.28, 1069.74], ["TopMetal1", 388.08, 1069.74], ["TopMetal1", 488.88, 1069.74], ["TopMetal1", 589.68, 1069.74],
    ["TopMetal1", 690.48, 1069.74], ["TopMetal1", 791.28, 1069.74], ["TopMetal1", 892.08, 1069.74], ["TopMetal1", 992.88, 1069.74],
    ["TopMetal1", 1093.68, 1069.74], ["TopMetal1", 1194.48, 1069.74], ["TopMetal1", 1295.28, 1069.74], ["TopMetal1", 1396.08, 1069.74],
    ["TopMetal1", 1496.88, 1069.74], ["TopMetal1", 1597.68, 1069.74], ["TopMetal1", 1698.48, 1069.74], ["TopMetal1", 1799.28, 1069.74],
    ["TopMetal1", 1900.08, 1069.74], ["TopMetal1", 2000.88, 1069.74], ["TopMetal1", 2101.68, 1069.74], ["TopMetal1", 85.68, 1170.54],
    ["TopMetal1", 186.48, 1170.54], ["TopMetal1", 287.28, 1170.54], ["TopMetal1", 388.08, 1170.54], ["TopMetal1", 488.88, 1170.54],
    ["TopMetal1", 589.68, 1170.54], ["TopMetal1", 690.48, 1170.54], ["TopMetal1", 791.28, 1170.54], ["TopMetal1", 892.08, 1170.54],
    ["TopMetal1", 992.88, 1170.54], ["TopMetal1", 1093.68, 1170.54], ["TopMetal1", 1194.48, 1170.54], ["TopMetal1", 1295.28, 1170.54],
    ["TopMetal1", 1396.08, 1170.54], ["TopMetal1", 1496.88, 1170.54], ["TopMetal1", 1597.68, 1170.54], ["TopMetal1", 1698.48, 1170.54],
    ["TopMetal1", 1799.28, 1170.54], ["TopMetal1", 1900.08, 1170.54], ["TopMetal1", 2000.88, 1170.54], ["TopMetal1", 2101.68, 1170.54],
    ["TopMetal1", 85.68, 1271.34], ["TopMetal1", 186.48, 1271.34], ["TopMetal1", 287.28, 1271.34], ["TopMetal1", 388.08, 1271.34],
    ["TopMetal1", 488.88, 1271.34], ["TopMetal1", 589.68, 1271.34], ["TopMetal1", 690.48, 1271.34], ["TopMetal1", 791.28, 1271.34],
    ["TopMetal1", 892.08, 1271.34], ["TopMetal1", 992.88, 1271.34], ["TopMetal1", 1093.68, 1271.34], ["TopMetal1", 1194.48, 1271.34],
    ["TopMetal1", 1295.28, 1271.34], ["TopMetal1", 1396.08, 1271.34], ["TopMetal1", 1496.88, 1271.34], ["TopMetal1", 1597.68, 1271.34],
    ["TopMetal1", 1698.48, 1271.34], ["TopMetal1", 1799.28, 1271.34], ["TopMetal1", 1900.08, 1271.34], ["TopMetal1", 2000.88, 1271.34],
    ["TopMetal1", 2101.68, 1271.34], ["TopMetal1", 85.68, 1372.14], ["TopMetal1", 186.48, 1372.14], ["TopMetal1", 287.28, 1372.14],
    ["TopMetal1", 388.08, 1372.14], ["TopMetal1", 488.88, 1372.14], ["TopMetal1", 589.68, 1372.14], ["TopMetal1", 690.48, 1372.14],
    ["TopMetal1", 791.28, 1372.14], ["TopMetal1", 892.08, 1372.14], ["TopMetal1", 992.88, 1372.14], ["TopMetal1", 1093.68, 1372.14],
    ["TopMetal1", 1194.48, 1372.14], ["TopMetal1", 1295.28, 1372.14], ["TopMetal1", 1396.08, 1372.14], ["TopMetal1", 1496.88, 1372.14],
    ["TopMetal1", 1597.68, 1372.14], ["TopMetal1", 1698.48, 1372.14], ["TopMetal1", 1799.28, 1372.14], ["TopMetal1", 1900.08, 1372.14],
    ["TopMetal1", 2000.88, 1372.14], ["TopMetal1", 2101.68, 1372.14],
]
# end of generated feed points
