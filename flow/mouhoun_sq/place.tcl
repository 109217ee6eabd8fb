source flow/common/asap7.tcl
source flow/common/scan.tcl
source flow/common/spares.tcl

set tile_views build/sq_tile/views
if {[info exists ::env(TILE_VIEWS)]} {
  set tile_views $::env(TILE_VIEWS)
}

read_db build/mouhoun_sq/4_pdn.odb
read_kit_liberty SS
read_liberty $tile_views/sq_tile_SS.lib
set_kit_rules
set_routing_layers -signal M2-M7 -clock M4-M7
read_sdc flow/mouhoun_sq/mouhoun_sq.sdc

# GLOBAL PLACEMENT
# The spine's cells fill about a tenth of its rows. A moderate target density
# keeps each module compact beside the ports and tile pins that it serves.
global_placement -timing_driven -routability_driven -density 0.60

# SCAN CHAINS
# The tiles take chains 0 to 63 on their own ports, and the top's own flops
# fill the scan ports above them. The flops are split by x into strips of
# equal count, each stitched north and back south as in the tiles.
set first_chain 64
set chains [expr {[llength [lsearch -all -glob [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}] {scan_in\[*}]] - $first_chain}]
set max_length 400
set flops {}
foreach inst [scan_flops] {
  lappend flops [list [lindex [flop_centre $inst] 0] $inst]
}
set flops [lsort -integer -index 0 $flops]
set length [expr {([llength $flops] + $chains - 1) / $chains}]
if {$length > $max_length} {
  utl::error FLW 2 "[llength $flops] scan flops give chains of $length, over the limit of $max_length"
}

# Synthesis gave the tie of a scan output port to the first tile's segment
# number too, under the port's name. A netlist reads such a net as the port,
# which gave scan_out[64] two drivers and fed the segment number from the
# chain, so the tie takes a name of its own before the port moves to its chain.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[string match {scan_out\[*} [$bterm getName]] && $net ne "NULL" && [$net getName] eq [$bterm getName]} {
    $net rename "[regsub -all {\W} [$bterm getName] _]tie"
    puts "renamed the tie net of [$bterm getName]"
  }
}

set band [expr {round(2.16 * [[ord::get_db_block] getDbUnitsPerMicron])}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lmap item [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {lindex $item 1}]
  set half [expr {[llength $strip] / 2}]
  set order [concat \
    [chain_order [lrange $strip 0 [expr {$half - 1}]] $band 1] \
    [chain_order [lrange $strip $half end] $band 0]]
  set port [expr {$first_chain + $chain}]
  connect_chain $order "scan_in\[$port\]" "scan_out\[$port\]"
  puts "chain $port: [llength $order] flops"
}

# TIES BESIDE THEIR LOADS
# Synthesis gives each constant one tie cell, so one TIEHI and one TIELO drive
# the tiles' segment numbers, twelve pins each across the die. repair_design
# leaves a tie's net as it is, and at SS such a net read 411 ps of slew at a
# tile pin, over the pins' 320 ps limit. Each load gets a tie of its own.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# PORT BUFFERS AND DESIGN REPAIR
# scan_en is released from its case analysis here, or neither command would
# buffer the net that reaches every SE pin and clock gate test enable. The
# report stage reads the constraints afresh and holds it again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# SPARE CELLS
# The spine between the tile rows takes a grid of 14 by 2 groups, and the AXI
# block, the store control, the load path's forward disables and the load
# merges' result registers two more each.
set core [[ord::get_db_block] getCoreArea]
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  if {[$box yMin] < [expr {([$core yMin] + [$core yMax]) / 2}]} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
insert_spare_groups mouhoun_sq 14 2 3.0 3.0 [list [$core xMin] $spine_bottom [$core xMax] $spine_top] \
  {u_axi/* u_store_control/* u_load_path/s?_*disable* u_load_path/result_*}

# DETAILED PLACEMENT
# Mirroring follows in a session of its own (flow/common/mirror.tcl).
detailed_placement
check_placement -verbose

write_db build/mouhoun_sq/5_place.odb
