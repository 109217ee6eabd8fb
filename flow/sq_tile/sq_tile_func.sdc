set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN ENABLE
if {[info exists ::flow_scan_en_free] && $::flow_scan_en_free} {
  # Flow only: scan_en stays free, so that repair sees its hold paths. It only
  # changes in shift, which times it at 10 ns, so its setup gets 8 core cycles.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
} else {
  # scan_en is low whenever the core clock runs at speed. Holding it takes the
  # SE pins and the clock gates' test enables out of the core-clock paths.
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# LOAD SEARCH
set load_inputs [get_ports {ld_valid ld_addr ld_mask ld_age search_head}]
set_input_delay {*}$outside -max 700 $load_inputs
set_input_delay {*}$outside -min 0 $load_inputs

# STORE WRITES
set write_inputs [get_ports {wr_valid wr_alloc wr_data_valid wr_index wr_addr wr_mask wr_data}]
set_input_delay {*}$outside -max 700 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs

# FLUSH AND RELEASE
set clear_inputs [get_ports {flush_valid flush_from flush_to release_valid release_index}]
set_input_delay {*}$outside -max 700 $clear_inputs
set_input_delay {*}$outside -min 0 $clear_inputs

# READ PORT
set read_inputs [get_ports {rd_valid rd_index}]
set_input_delay {*}$outside -max 700 $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs
set_output_delay {*}$outside -max 800 [get_ports rd_entry]
set_output_delay {*}$outside -min 0 [get_ports rd_entry]

# CANDIDATES
set candidate_outputs [get_ports {cand_hit cand_ready cand_wrap cand_data}]
set_output_delay {*}$outside -max 800 $candidate_outputs
set_output_delay {*}$outside -min 0 $candidate_outputs

# RESET AND SEGMENT NUMBER
set control_inputs [get_ports {rst_n segment}]
set_input_delay {*}$outside -max 700 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs


# SCAN
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max 700 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 800 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
