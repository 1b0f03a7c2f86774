include = "signoff/upwell_grd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/upwell_grd/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/upwell_grd/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/upwell_grd/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
