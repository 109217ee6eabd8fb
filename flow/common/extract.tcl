source flow/common/asap7.tcl
source flow/common/analysis.tcl

read_db $::env(ODB)
extract_to $::env(SPEF)
