name = "mouhoun_sq_eco"
include = "signoff/mouhoun_sq.limits.toml"
design = "designs/mouhoun_sq_eco.json"
patience = 4

[files]
synth = "build/mouhoun_sq_eco/synth/1_2_yosys.v"
odb = "build/mouhoun_sq_eco/final.odb"
gds = "build/mouhoun_sq_eco/final.gds"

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

[[allow]]
what = "unread_input"
names = ["ld0_addr[0]", "ld0_addr[1]", "ld0_addr[2]", "ld1_addr[0]", "ld1_addr[1]", "ld1_addr[2]", "ld2_addr[0]", "ld2_addr[1]", "ld2_addr[2]"]
reason = "a load's byte mask gives its bytes, so the byte address within the word is not read (interface specification, load requests)"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "address bits 1:0 are ignored (interface specification, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no writable register bit lies above bit 6 (READ_INDEX); a write to an event counter clears its strobed bytes and reads no data (interface specification, register map)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_bresp[1]", "s_axi_rresp[0]"]
reason = "every write completes OKAY and a read completes OKAY or SLVERR, so those response bits are always 0 (interface specification, AXI4-Lite)"

[frozen]
start = "build/mouhoun_sq/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max = 80

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 300
