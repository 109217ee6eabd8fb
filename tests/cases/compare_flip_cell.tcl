# Bad input for scripts/compare_builds.py: one standard cell mirrored about
# its vertical axis, as optimize_mirroring's one differing cell was between
# release-8's top placement and its rebuild. The comparison must name the
# stage as different.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
    puts "tamper: [$inst getName] from $orient to [$inst getOrient]"
    break
  }
}
