# Synthesis buffers (yosys -c)
# ABC buffers nets for its own load model at the end of synthesis. The
# floorplan removes such buffers and placement's repair buffers again from the
# real loads, so they never reach the layout. They are removed here, so that
# the synthesized netlist holds the logic alone. A wire from one port straight
# to another gets the smallest buffer again, as the flow's synthesis gives it,
# so that the netlist has no assign.
# Input: env(SYNTH_IN), the flow's netlist, and env(TILE_RTL), the tile's
# sources. Output: env(SYNTH_OUT), and its cell counts in env(SYNTH_STAT).
yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavour {L R SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}VT_SS_nldm_2*.lib*]] {
    read_liberty -lib $lib
  }
}

# The tile is a black box with its ports, as in the flow's synthesis.
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top sq_tile {*}$::env(TILE_RTL)
blackbox sq_tile
hierarchy -top sq_tile
read_verilog $::env(SYNTH_IN)
hierarchy -check -top mouhoun_sq

set file [open $::env(SYNTH_IN)]
set text [read $file]
close $file
set buffers [lsort -unique [regexp -all -inline {BUFx[0-9a-z]+_ASAP7_75t_[A-Z]+} $text]]
if {[llength $buffers] == 0} {
  error "synth_unbuffer: the netlist has no buffer"
}
foreach buffer $buffers {
  chtype -map $buffer {$_BUF_}
}
opt_clean -purge
select -assert-none {t:$_BUF_}
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
tee -o $::env(SYNTH_STAT) stat
write_verilog -nohex -nodec $::env(SYNTH_OUT)
