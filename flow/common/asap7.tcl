set platform $::env(FLOW_HOME)/platforms/asap7

# LVT comes first: it gives the flops, the clock buffers and the port drivers.
set flavours {L R SL}

proc read_kit_lef {} {
  global platform flavours
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
}

proc read_kit_liberty {corner} {
  global platform flavours
  # The kit's output pins carry timing groups that OpenSTA ignores.
  suppress_message STA 1212
  foreach flavour $flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_2*.lib*] {
        read_liberty $file
      }
    }
  }
}

# Once the design is linked.
proc set_kit_rules {} {
  global platform
  # The platform bars the thin and fractional drives. Scan flops and clock
  # gates are placed by the project's own scripts only, and DFFHQx4 has no
  # scan twin.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  source $platform/setRC.tcl
}
