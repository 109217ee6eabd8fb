package require json

# Each argument is a run's log, then the sign-off reports of the levels after --levels.
set logs {}
set levels {}
set target logs
foreach argument $argv {
  if {$argument eq "--levels"} {
    set target levels
    continue
  }
  lappend $target $argument
}

# FLAT RUNS
set failed 0
set runs {}
foreach log $logs {
  set run [file rootname [file tail $log]]
  set label [string map {_ " "} $run]
  lappend runs $run
  if {![file readable $log]} {
    puts "flat $label: FAIL no log at $log"
    incr failed
    continue
  }
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel

  set verdict ""
  set status ""
  foreach line $lines {
    if {[regexp {^flat \S+ \S+ (setup|crossing|register|port|tile|electrical) } $line] || [regexp {^flat \S+ \S+: FAIL .} $line]} {
      puts $line
    }
    regexp {^flat \S+ \S+: (PASS|FAIL)$} $line -> verdict
    regexp {^flat \S+ \S+: exit (\d+)$} $line -> status
  }
  if {$verdict eq "PASS" && $status eq "0"} continue
  incr failed
  if {$status eq "124"} {
    puts "flat $label: FAIL timed out (see $log)"
  } elseif {$verdict eq ""} {
    puts "flat $label: FAIL stopped with exit $status (see $log)"
    foreach line [lsearch -all -inline -regexp $lines {^Error}] {
      puts "  $line"
    }
  }
}

# PER-LEVEL SLACK
# Sign-off's own figures, for comparison only
foreach report $levels {
  set level [file tail [file dirname $report]]
  if {![file readable $report]} {
    puts "sign-off $level: no report at $report"
    continue
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[catch {dict get [json::json2dict $text] figures} figures]} {
    puts "sign-off $level: no figures in $report"
    continue
  }
  dict for {name value} $figures {
    if {[regexp {^(setup|hold)_slack_(\w+?)_(\w+)_ns$} $name -> check mode corner]
        && "${corner}_$mode" in $runs && [string is double -strict $value]} {
      puts [format "sign-off %s %s %s %s wns %.1f" $level $corner $mode $check [expr {$value * 1000.0}]]
    }
  }
}

if {$failed || ![llength $logs]} {
  puts "flat timing: FAIL, $failed of [llength $logs] runs"
  exit 1
}
puts "flat timing: PASS, [llength $logs] runs"
