# Bad input for the IR drop check: the lowest node of a supply's voltage file pulled down further.
lassign $argv source target volts

set channel [open $source]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set lowest ""
for {set index 1} {$index < [llength $lines]} {incr index} {
  set node [lindex [split [lindex $lines $index] ,] end]
  if {$lowest eq "" || $node < [lindex [split [lindex $lines $lowest] ,] end]} {
    set lowest $index
  }
}
set fields [split [lindex $lines $lowest] ,]
lset fields end [format %.6f [expr {[lindex $fields end] - $volts}]]
lset lines $lowest [join $fields ,]

set channel [open $target w]
puts $channel [join $lines \n]
close $channel
