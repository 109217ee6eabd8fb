set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI CLOCK
# axi_clk is clk through the AXI clock gate, which axi_clk_en opens in every
# other cycle. It is created on the gate's output and rises on every second
# edge of clk, so paths between the two domains are timed as synchronous.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock clk \
  -edges {1 2 5} [get_pins -of_objects $axi_gate -filter "direction == output"]
set_clock_uncertainty -setup 35 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
if {[info exists ::flow_scan_en_free] && $::flow_scan_en_free} {
  # Flow only: scan_en stays free, so that repair sees the chains' hold paths.
  # It only changes in shift, which times it at 10 ns, so its setup gets 8
  # cycles. Both counts are of the capturing clock, since a hold count is
  # otherwise of the launching one and put the AXI registers' hold check 8 ns
  # late.
  set_multicycle_path -setup -end 8 -from [get_ports scan_en]
  set_multicycle_path -hold -end 7 -from [get_ports scan_en]
} else {
  # scan_en is low whenever the core clock runs at speed. Holding it takes the
  # scan muxes and the clock gates' test enables out of the functional paths.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# LOAD REQUESTS
# ldN_addr[2:0] are read by nothing, because the byte mask gives the bytes.
# They keep their budget with the rest of the port.
set load_inputs [get_ports {ld0_* ld1_* ld2_*}]
set_input_delay {*}$core -max 530 $load_inputs
set_input_delay {*}$core -min 0 $load_inputs

# RESULTS
set result_outputs [get_ports {res0_* res1_* res2_*}]
set_output_delay {*}$core -max 590 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# STORE WRITES
set store_inputs [get_ports {st0_* st1_*}]
set_input_delay {*}$core -max 470 $store_inputs
set_input_delay {*}$core -min 0 $store_inputs

set store_outputs [get_ports {st_free sq_ready}]
set_output_delay {*}$core -max 470 $store_outputs
set_output_delay {*}$core -min 0 $store_outputs

# RETIRE AND FLUSH
set rob_inputs [get_ports {rob_retire_count rob_flush}]
set_input_delay {*}$core -max 410 $rob_inputs
set_input_delay {*}$core -min 0 $rob_inputs

# DRAIN
set drain_outputs [get_ports {drain_valid drain_addr drain_mask drain_data}]
set_output_delay {*}$core -max 470 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs
set_input_delay {*}$core -max 470 [get_ports drain_ready]
set_input_delay {*}$core -min 0 [get_ports drain_ready]

# CLOCK PHASE AND RESET
set control_inputs [get_ports {axi_clk_en rst_n}]
set_input_delay {*}$core -max 470 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs

# SCAN
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$core -max 470 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 470 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# AXI4-LITE
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi -max 1100 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs

set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi -max 1100 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
