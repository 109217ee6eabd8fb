set_units -time ps -capacitance fF

# SCAN CLOCK
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# SCAN PORTS
# scan_en is timed here, from the die centre to every SE pin and clock gate.
set scan_inputs [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max 3000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 3000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

# FUNCTIONAL PORTS
# Capture cycles between shifts run on scan_clk, so every other port keeps a
# budget against it, the AXI port included.
set functional_inputs [get_ports -filter "direction == input" {ld* st* rob* drain* s_axi* axi_clk_en rst_n}]
set_input_delay {*}$outside -max 3000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs

set functional_outputs [get_ports -filter "direction == output" {res* st* sq_ready drain* s_axi*}]
set_output_delay {*}$outside -max 3000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
