include = "signoff/moment_tile.limits.toml"
design = "designs/moment_tile.json"
patience = 2

[files]
synth = "build/moment_tile/results/ihp-sg13g2/moment_tile/base/1_2_yosys.v"
odb = "build/moment_tile/results/ihp-sg13g2/moment_tile/base/6_final.odb"
gds = "build/moment_tile/results/ihp-sg13g2/moment_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/moment_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/moment_tile_shift.sdc"]

# The tile's own budgets: inputs arrive 4.0 ns after the clock and outputs are
# due 4.0 ns before it, as the specification derives them.
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

# test_mode is part of the tile's scan interface, which matches the top's.
# The tile's reset arrives already bypassed from the top's synchronizer, so
# nothing inside the tile reads it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "scan interface port kept to match the top; the tile's reset comes bypassed from the top"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops before the floorplan and the chains are stitched after placement"

# The top's SRAMs, which the tile's bench simulates around it.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The tile's own bench drives inputs at the tile's ports that the top never
# produces, such as a second load to a slot whose first set is still pending.
[[extra_bench]]
top = "tile_tb"
files = ["tests/tile/tile_tb.sv"]
plusargs = [
  "+case=tests/cases/tile_reload",
  "+case=tests/cases/tile_reload +stall_percent=0",
  "+case=tests/cases/tile_random",
]
