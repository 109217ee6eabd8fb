include = "signoff/mouhoun_sq.limits.toml"
design = "designs/mouhoun_sq.json"
patience = 4

[files]
synth = "build/mouhoun_sq/synth/1_2_yosys.v"
odb = "build/mouhoun_sq/final.odb"
gds = "build/mouhoun_sq/final.gds"

[[mode]]
name = "func"
sdc = ["flow/mouhoun_sq/mouhoun_sq.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mouhoun_sq/mouhoun_sq.sdc"]

[[macro]]
name = "sq_tile"
lef = "build/sq_tile/views/sq_tile.lef"
gds = "build/sq_tile/final.gds"
lib = { slow = "build/sq_tile/views/sq_tile_SS.lib", typical = "build/sq_tile/views/sq_tile_TT.lib", fast = "build/sq_tile/views/sq_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"
