include = "signoff/upwell_grd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/upwell_grd/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/upwell_grd/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/upwell_grd/base/6_final.gds"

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

# Scan flops and chains come from the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops before the power grid and are stitched after global placement, onto ports that the RTL ties low"
