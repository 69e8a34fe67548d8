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

# Ports that the locked limits leave open: scan and test ports in functional
# mode, clocks and resets, and every port in shift mode, where the tester
# gives each input 10 ns and takes each output 10 ns before the edge.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The hardened tile, with the views written from its routed database one
# corner a session.
[[macro]]
name = "moment_tile"
lef = "build/grain_analyzer/tile_abstract/results/ihp-sg13g2/moment_tile/base/moment_tile.lef"
gds = "build/moment_tile/results/ihp-sg13g2/moment_tile/base/6_final.gds"
lib = { slow = "build/grain_analyzer/tile_abstract/results/ihp-sg13g2/moment_tile/base/moment_tile_slow.lib", typical = "build/grain_analyzer/tile_abstract/results/ihp-sg13g2/moment_tile/base/moment_tile_typ.lib", fast = "build/grain_analyzer/tile_abstract/results/ihp-sg13g2/moment_tile/base/moment_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before the floorplan and the top's own chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp[0]"]
reason = "the configuration port answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "every configuration register is a 32-bit word, so address bits 1 and 0 are not decoded"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cfg.u_core_reset.stage"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through a two-stage synchronizer on clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_cfg.u_core_up.first_stage"]
modes = ["func"]
reason = "the configuration port samples the core reset as a level on clk_cfg, through two stages, to gate its address readies"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_cfg.u_cfg_reset.stage"]
modes = ["func"]
reason = "the configuration reset is asserted asynchronously and released through a two-stage synchronizer on clk_cfg"

