source flow/common/asap7.tcl
source flow/common/scan.tcl

read_db build/mouhoun_sq/2_floorplan.odb

# SCAN FLOPS
# Only the top's own flops are swapped. The chains are stitched after global
# placement, by location.
swap_scan_flops scan_en

write_db build/mouhoun_sq/3_scan.odb
