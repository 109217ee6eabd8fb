# Writes one stage database as DEF and as a Verilog netlist, for
# scripts/compare_builds.py, which hashes both. ODB names the database and OUT
# the path of the two files without their suffix. TAMPER, if set, names a
# script that changes the database first: the comparison's own bad input.
read_db $::env(ODB)
if {[info exists ::env(TAMPER)] && $::env(TAMPER) ne ""} {
  source $::env(TAMPER)
}
write_def $::env(OUT).def
write_verilog $::env(OUT).v
