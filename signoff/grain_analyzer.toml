include = "signoff/grain_analyzer.limits.toml"
design = "design.json"
patience = 4
related_clocks = [["clk", "clk_cfg"]]

[files]
synth = "build/grain_analyzer/results/ihp-sg13g2/grain_analyzer/base/1_2_yosys.v"
odb = "build/grain_analyzer/results/ihp-sg13g2/grain_analyzer/base/6_final.odb"
gds = "build/grain_analyzer/results/ihp-sg13g2/grain_analyzer/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/grain_analyzer_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/grain_analyzer_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before the floorplan and the top's own chains are stitched after placement"
