source flow/common/asap7.tcl
source flow/common/scan.tcl
source flow/mouhoun_sq/setup.tcl
source eco/procs.tcl

set eco build/mouhoun_sq_eco
set eco_cells {}
set touched_nets [dict create]
set new_sinks [dict create]
set removed_fillers 0

read_db $build/final.odb
set block [ord::get_db_block]
set scan_flops_before [scan_flops]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# RELEASED SIGNALS
# forward_disable's next state is an OA211: (q | enable) & (~enable | data) & reset,
# with the CONTROL write enable on A2 and the AXI reset on C.
set control_flop {u_axi/forward_disable$_SDFFE_PN0P_}
set control_gate [driver [pin_net $control_flop D] OA211*]
set write_enable [pin_net $control_gate A2]
set axi_reset [pin_net $control_gate C]

# write_data[3:1] as the read index register takes them: read_index[n]'s next
# state is an OA21 whose A2 comes from an AND3 with write_data[n] on C.
foreach bit {1 2 3} {
  set index_gate [driver [pin_net [indexed u_axi/read_index $bit {$_SDFFE_PN0P_}] D] OA21*]
  set and_gate [driver [pin_net $index_gate A2] AND3*]
  set write_data($bit) [pin_net $and_gate C]
}

# The read address handshake is the AND5 of arvalid and arready, and word
# addresses 0x20 and up are the OR5 of araddr[11:7].
set read_take [pin_net u_axi/_1204_ Y]
expect_master u_axi/_1204_ AND5*
set read_high [pin_net u_axi/_1252_ Y]
expect_master u_axi/_1252_ OR5*

# CONTROL BITS 3:1
set enable_low [new_net u_axi/eco_write_enable_n]
new_cell INVx1_ASAP7_75t_R u_axi/eco_write_enable_inv $control_gate [list A $write_enable Y $enable_low]

for {set port 0} {$port < 3} {incr port} {
  set bit [expr {$port + 1}]
  set flop_name [indexed u_axi/port_forward_disable $port {$_SDFFE_PN0P_}]
  set low($port) [new_net u_axi/eco_port_disable_n_$port]
  set high($port) [new_net u_axi/eco_port_disable_$port]
  set keep [new_net u_axi/eco_port_keep_$port]
  set next [new_net u_axi/eco_port_next_$port]
  set axi_flop($port) [new_cell SDFHx1_ASAP7_75t_L $flop_name [indexed u_axi/s_axi_rdata $bit {$_SDFF_PN0_}] \
    [list D $next QN $low($port)]]
  new_cell INVx1_ASAP7_75t_R u_axi/eco_port_inv_$port $flop_name [list A $low($port) Y $high($port)]
  new_cell OR2x2_ASAP7_75t_R u_axi/eco_port_keep_or_$port $flop_name [list A $enable_low B $write_data($bit) Y $keep]
  new_cell OA211x2_ASAP7_75t_R u_axi/eco_port_next_oa_$port $flop_name \
    [list A1 $high($port) A2 $write_enable B $keep C $axi_reset Y $next]
}

# READ-BACK
# CONTROL is word 0: araddr[11:2] all 0 at the read handshake, out of reset.
# Its bits 3:1 are ORed into the read data registers' next state, which is 0
# for them on a CONTROL read.
set word_high_zero [new_net u_axi/eco_read_word_high_zero]
set word_low_zero [new_net u_axi/eco_read_word_low_zero]
set read_control [new_net u_axi/eco_read_control]
new_cell NOR3x1_ASAP7_75t_R u_axi/eco_read_word_high u_axi/_1204_ \
  [list A $read_high B [port_input_net {s_axi_araddr[6]}] C [port_input_net {s_axi_araddr[5]}] Y $word_high_zero]
new_cell NOR3x1_ASAP7_75t_R u_axi/eco_read_word_low u_axi/_1204_ \
  [list A [port_input_net {s_axi_araddr[4]}] B [port_input_net {s_axi_araddr[3]}] C [port_input_net {s_axi_araddr[2]}] \
    Y $word_low_zero]
new_cell AND4x1_ASAP7_75t_R u_axi/eco_read_control_and u_axi/_1204_ \
  [list A $read_take B $word_high_zero C $word_low_zero D $axi_reset Y $read_control]

for {set port 0} {$port < 3} {incr port} {
  set bit [expr {$port + 1}]
  set rdata_flop [indexed u_axi/s_axi_rdata $bit {$_SDFF_PN0_}]
  set next [new_net u_axi/eco_rdata_next_$bit]
  set released_next [pin_net $rdata_flop D]
  move_pin $rdata_flop D $next
  new_cell AO21x1_ASAP7_75t_R u_axi/eco_rdata_$bit $rdata_flop \
    [list A1 $high($port) A2 $read_control B $released_next Y $next]
}

# LOAD PATH PIPELINE
# Each port's bit follows the load from S1 to S4 beside s1_forward_disable to
# s4_forward_disable. SDFH has only QN, so each stage's D is an inverter.
for {set port 0} {$port < 3} {incr port} {
  set stage_input $high($port)
  for {set stage 1} {$stage <= 4} {incr stage} {
    set flop_name [indexed u_load_path/s${stage}_port_disable $port {$_DFF_P_}]
    set sibling "u_load_path/s${stage}_forward_disable\$_DFF_P_"
    if {$stage == 4} {
      set sibling [indexed u_load_path/g_s5 $port {.u_merge/_1061_}]
    }
    set stage_low [new_net u_load_path/eco_s${stage}_port_disable_n_$port]
    set pipe_flop($stage,$port) [new_cell SDFHx1_ASAP7_75t_L $flop_name $sibling [list D $stage_input QN $stage_low]]
    set pipe_low($stage,$port) $stage_low
    if {$stage < 4} {
      set stage_input [new_net u_load_path/eco_s${stage}_port_disable_$port]
      new_cell INVx1_ASAP7_75t_R u_load_path/eco_s${stage}_port_inv_$port $flop_name [list A $stage_low Y $stage_input]
    }
  }
}

# MERGES
# The merge of port N takes s4_forward_disable on an AOI211's B and on an
# inverter. The AOI211 gets s4_forward_disable | s4_port_disable[N] from a
# NAND2 of the two QN; the inverter's output, ~s4_forward_disable, is ANDed
# with s4_port_disable[N]'s QN.
set merge_low [pin_net {u_load_path/s4_forward_disable$_DFF_P_} QN]
set released_disable ""
foreach iterm [$merge_low getITerms] {
  set load [$iterm getInst]
  if {[string match INV* [[$load getMaster] getName]]} {
    set released_disable [[$load findITerm Y] getNet]
  }
}
if {$released_disable eq ""} {
  error "s4_forward_disable has no inverter on its QN"
}

for {set port 0} {$port < 3} {incr port} {
  set merge [indexed u_load_path/g_s5 $port {.u_merge/}]
  set loads {}
  foreach iterm [net_loads $released_disable] {
    if {[string first $merge [[$iterm getInst] getName]] == 0} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 2} {
    error "port $port's merge takes s4_forward_disable on [llength $loads] pins, not 2"
  }
  foreach iterm $loads {
    set gate [[$iterm getInst] getName]
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
      set released_enable [pin_net $gate Y]
      set enable [new_net u_load_path/eco_merge_enable_$port]
      foreach load [$released_enable getITerms] {
        if {![$load isOutputSignal]} {
          move_pin [[$load getInst] getName] [[$load getMTerm] getName] $enable
        }
      }
      # The inverter stands some 70 um from the S4 flops, as far as a QN can drive
      # within the slew limit, so a buffer beside the flop drives it.
      set far_low [new_net u_load_path/eco_s4_port_disable_far_n_$port]
      new_cell BUFx2_ASAP7_75t_R u_load_path/eco_s4_port_buf_$port [$pipe_flop(4,$port) getName] \
        [list A $pipe_low(4,$port) Y $far_low]
      new_cell AND2x2_ASAP7_75t_R u_load_path/eco_merge_enable_and_$port $gate \
        [list A $released_enable B $far_low Y $enable]
    } else {
      set disable [new_net u_load_path/eco_merge_disable_$port]
      move_pin $gate [[$iterm getMTerm] getName] $disable
      new_cell NAND2x1_ASAP7_75t_R u_load_path/eco_merge_disable_nand_$port $gate \
        [list A $merge_low B $pipe_low(4,$port) Y $disable]
    }
  }
}

# PLACEMENT
index_rows
place_new_cells
puts "ECO: [expr {[llength $eco_cells] / 2}] cells placed in filler, $removed_fillers filler cells removed"

# CLOCK
# Each new flop joins the nearest leaf of its own clock's register tree, with
# at most 3 new sinks on a leaf.
set axi_leaves [clock_leaves *leaf_axi_clk_regs]
set core_leaves [clock_leaves clknet_leaf_*_clk_regs]
for {set port 0} {$port < 3} {incr port} {
  connect_clock $axi_flop($port) $axi_leaves 3
  for {set stage 1} {$stage <= 4} {incr stage} {
    connect_clock $pipe_flop($stage,$port) $core_leaves 3
  }
}
dict for {name count} $new_sinks {
  puts "ECO: clock leaf $name takes $count new sinks, [llength [[$block findNet $name] getITerms]] pins in all"
}

# SCAN
# The new flops join the chain of forward_disable right after it: the AXI bits,
# then the load path stage by stage, the S4 flops last, the one nearest the
# chain's next flop at the end, so that no hop is long.
set control_low [pin_net $control_flop QN]
set successor ""
foreach iterm [$control_low getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set successor [$iterm getInst]
  }
}
if {$successor eq ""} {
  error "forward_disable's QN reaches no SI pin"
}
lassign [centre $successor] successor_x successor_y

set chain {}
for {set port 0} {$port < 3} {incr port} {
  lappend chain $axi_flop($port)
}
for {set stage 1} {$stage <= 3} {incr stage} {
  for {set port 0} {$port < 3} {incr port} {
    lappend chain $pipe_flop($stage,$port)
  }
}
set last {}
for {set port 0} {$port < 3} {incr port} {
  lassign [centre $pipe_flop(4,$port)] x y
  lappend last [list [expr {abs($x - $successor_x) + abs($y - $successor_y)}] $pipe_flop(4,$port)]
}
foreach item [lsort -integer -decreasing -index 0 $last] {
  lappend chain [lindex $item 1]
}

set previous $control_low
foreach flop $chain {
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect [nearest_scan_enable $flop $scan_flops_before]
  dict set touched_nets [[[$flop findITerm SE] getNet] getName] 1
  set previous [[$flop findITerm QN] getNet]
}
move_pin [$successor getName] SI $previous
puts "ECO: [llength $chain] flops stitched after $control_flop and ahead of [$successor getName]"

# Nets on which a pin was added are routed again too.
foreach net [list $write_enable $axi_reset $read_take $read_high $merge_low $control_low] {
  dict set touched_nets [$net getName] 1
}
foreach bit {1 2 3} {
  dict set touched_nets [$write_data($bit) getName] 1
}
foreach port {s_axi_araddr[2] s_axi_araddr[3] s_axi_araddr[4] s_axi_araddr[5] s_axi_araddr[6]} {
  dict set touched_nets [[port_input_net $port] getName] 1
}

# ROUTE AND FILL
file mkdir $eco/reports
route_touched $eco/reports/1_route.drc.rpt
filler_placement {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL
                  FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $eco/1_route.odb
