# STAGE DATABASES AND CORNERS
# A stage may run in several sessions, one a set of corners: the top's AXI
# clock is generated, and with several corners loaded OpenSTA gives it the
# slow corner's source latency at the fast one too. A later session reads the
# stage's own output, and STAGE_INPUT names it.
proc stage_input {default} {
  expr {[info exists ::env(STAGE_INPUT)] ? $::env(STAGE_INPUT) : $default}
}

proc stage_corners {} {
  expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS TT FF}}
}

# ANALYSIS CORNERS
# Repair and reports load the slow and fast corners into one session, so that
# setup and hold are mended together. Each timing view is written with its own
# corner alone.
proc read_kit_corners {corners} {
  global platform flavours
  suppress_message STA 1212

  # Files are named by release, as sign-off reads them. The fast SIMPLE RVT
  # file is a link to a later release, which a glob would read twice, and that
  # release splits some XOR and half-adder arcs by condition (STA-1111).
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    foreach flavour $flavours {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                               SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner \
          $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release
      }
    }
  }
}

# WIRE CAPACITANCE AT GLOBAL ROUTE
# Routed and extracted, the tile's signal wires carry about a fifth more
# capacitance than the platform's layer values give at global route (1.16 in
# sum over a tenth of the nets, 1.19 over those above 5 fF), and the worst
# path lost 95 ps between the two. Repair and checks at global route scale the
# layer capacitance by that much. Call it before the SDC sets its units.
proc scale_layer_capacitance {layers factor corner} {
  set scene [sta::find_scene $corner]
  foreach name $layers {
    set layer [[ord::get_db_tech] findLayer $name]
    set_layer_rc -layer $name \
      -resistance [expr {[est::layer_resistance $layer $scene] * 1e-9}] \
      -capacitance [expr {[est::layer_capacitance $layer $scene] * 1e9 * $factor}]
  }
}

# EXTRACTION
# The technology LEF gives no via resistance. The values are the platform's,
# as sign-off sets them before it extracts.
proc extract_to {spef} {
  global platform
  set tech [ord::get_db_tech]
  foreach {via ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
    [$tech findLayer $via] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# FLOW CONSTRAINTS AFTER THE TREE
# The port budgets count from the register nearest the mean clock arrival,
# which at_mean_arrival picks once, when the SDC is read. Read before any
# parasitics, the clock wires counted nothing: on release-5's routed top the
# mean read 446.0 ps there against 581.2 ps on the extraction, the pick was a
# register clocked about 65 ps later than sign-off's, and the ECO read the
# input-port hold paths at +20.5 ps where sign-off read -32.9 ps. So every
# session after the tree loads its parasitics first, as sign-off reads its
# SPEF before the SDC, and reports the reference it got.
proc read_flow_sdc {corners} {
  set ::flow_scan_en_free 1
  set ::clock_tree_built 1
  read_sdc $::flow_sdc
  report_reference $corners
}

# The mean clock arrival at each corner and the register that the port
# budgets count from, with its own arrival, to compare with sign-off's.
proc report_reference {corners} {
  foreach corner $corners {
    set mean [mean_clock_arrival clk $corner]
    foreach key [lsort [array names ::clock_arrival::chosen clk,*]] {
      set pin $::clock_arrival::chosen($key)
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set at [expr {[dict exists $arrivals clk $corner] ? [sta::time_sta_ui [dict get $arrivals clk $corner]] : "none"}]
      puts [format "%s clk: mean arrival %.1f, port reference %s at %s" $corner $mean \
        [string range $key 4 end] [expr {$at eq "none" ? $at : [format %.1f $at]}]]
    }
  }
}

# SLACK BY CORNER
proc report_corner_slack {corners} {
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    puts [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

proc corner_worst_slack {corners side} {
  set worst ""
  foreach corner $corners {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# PORT REGISTERS
# Registers on paths from the inputs other than the clock and scan enable, and
# on paths to the outputs, by full instance name.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_name $port] ni {clk scan_en}} {
      lappend inputs $port
    }
  }
  set registers [dict create]
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  return $registers
}

# CLOCK TREE FIGURES
# Latency and skew over the registers at each corner, and the registers on
# port paths held to the mean arrival as sign-off holds them: within 5% of the
# period or 30 ps, whichever is more. Clock slew is held to 60 ps at the
# typical corner only. Run with scan_en held at 0, so that its
# fanout does not make every register a port register.
proc report_clock_tree {clock corners} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    puts "$clock: no propagated tree"
    return
  }

  set port_registers [port_registers]

  set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
  set bar [expr {max(0.05 * $period, 30.0)}]
  foreach corner $corners {
    set mean [sta::time_sta_ui [dict get $means $corner]]
    set latencies {}
    set worst 0.0
    set worst_pin ""
    set over 0
    set counted 0
    dict for {pin times} $pins {
      set latency [sta::time_sta_ui [dict get $times $corner]]
      lappend latencies $latency
      if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
      incr counted
      set off [expr {abs($latency - $mean)}]
      if {$off > $bar} {
        incr over
      }
      if {$off > $worst} {
        set worst $off
        set worst_pin [get_full_name $pin]
      }
    }
    set scene [sta::find_scene $corner]
    set slew 0.0
    set slow_pins 0
    dict for {pin times} $pins {
      set vertex [lindex [$pin vertices] 0]
      set pin_slew 0.0
      foreach edge {rise fall} {
        set pin_slew [expr {max($pin_slew, [$vertex slew_scenes_string $edge $scene max 0 1])}]
      }
      set slew [expr {max($slew, $pin_slew)}]
      if {$pin_slew > 60.0} {
        incr slow_pins
      }
    }

    set early [tcl::mathfunc::min {*}$latencies]
    set late [tcl::mathfunc::max {*}$latencies]
    puts [format "%s %s: %d registers, latency mean %.1f min %.1f max %.1f, skew %.1f" \
      $corner $clock [llength $latencies] $mean $early $late [expr {$late - $early}]]
    puts [format "%s %s: clock slew at registers %.1f, %d pins over 60" $corner $clock $slew $slow_pins]
    puts [format "%s %s: %d port registers, worst %.1f from the mean (limit %.1f) at %s, %d over" \
      $corner $clock $counted $worst $bar $worst_pin $over]
  }
}
