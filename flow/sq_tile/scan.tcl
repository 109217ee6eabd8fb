source flow/common/asap7.tcl
source flow/common/scan.tcl

read_db build/sq_tile/2_floorplan.odb
read_kit_liberty SS
set_kit_rules

# SCAN FLOPS
# The chains are stitched after global placement, by location.
swap_scan_flops scan_en

write_db build/sq_tile/3_scan.odb
