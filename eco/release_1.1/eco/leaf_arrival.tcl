source flow/common/asap7.tcl
source flow/common/analysis.tcl
source flow/mouhoun_sq/setup.tcl

# Clock arrival at FF at the sinks of the named leaf nets, on a database and
# its extraction, for the ECO's record: the sinks of the release before and
# after the ECO.
read_db $::env(ODB)
set block [ord::get_db_block]
read_corners FF
set_kit_rules
read_spef $::env(SPEF)
read_flow_sdc FF

foreach name $::env(LEAVES) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *port*disable* [$inst getName]]} continue
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  puts [format "leaf %-32s %2d released sinks, clock arrival %.1f to %.1f ps" $name [llength $arrivals] \
    [lindex $sorted 0] [lindex $sorted end]]
}
