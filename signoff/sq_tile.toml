include = "signoff/sq_tile.limits.toml"
design = "designs/sq_tile.json"

[files]
synth = "build/sq_tile/synth.v"
odb = "build/sq_tile/final.odb"
gds = "build/sq_tile/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sq_tile/sq_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sq_tile/sq_tile_shift.sdc"]

# Port budgets of the tile, derived from the top's in the plan (section on tile port budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.80]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"
