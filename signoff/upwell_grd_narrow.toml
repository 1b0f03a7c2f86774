include = "signoff/upwell_grd.limits.toml"
design = "design.json"

# The chip's clock generator divides clk_reg from clk_core's source, so the two keep a fixed phase
related_clocks = [["clk_core", "clk_reg"]]

# The narrow flow starts from the freeze outline's final netlist less its buffers (flow/narrow.mk)
[files]
synth = "build/flow_narrow/results/ihp-sg13g2/upwell_grd/base/1_2_yosys.v"
odb = "build/flow_narrow/results/ihp-sg13g2/upwell_grd/base/6_final.odb"
gds = "build/flow_narrow/results/ihp-sg13g2/upwell_grd/base/6_final.gds"

# Against the freeze outline's routed database of the same build, only sizes and buffers may differ,
# and every pin keeps its edge and order
[frozen]
start = "build/flow/results/ihp-sg13g2/upwell_grd/base/6_final.odb"
keep = ["logic", "ports", "pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Resets from the chip, each into a two-flop synchronizer on its own clock
[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "the chip's core reset is asynchronous and enters through the core domain's synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_reg_n"]
modes = ["func"]
reason = "the chip's register reset is asynchronous and enters through the register domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n"]
modes = ["shift"]
reason = "scan_mode bypasses both synchronizers, and the tester holds the resets inactive through the shift"

# Scan flops and chains come stitched with the start netlist
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the freeze outline's flow made the flops scan flops and stitched them, onto ports that the RTL ties low, and the narrow flow keeps its chains"

# Fixed and unused parts of the register port
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp", "s_axil_rdata[16]", "s_axil_rdata[18]", "s_axil_rdata[19]", "s_axil_rdata[21]", "s_axil_rdata[23]", "s_axil_rdata[27]", "s_axil_rdata[28]", "s_axil_rdata[29]", "s_axil_rdata[31]"]
reason = "every access gets an OKAY response, and no register has a bit at these read data positions (the ID's fixed value has them at 0)"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "the two low address bits are ignored, since the registers are 32-bit words at byte addresses, and no writable register has a bit in the upper half-word, so its data and strobes are never read"

