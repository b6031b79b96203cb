set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_core -period 941 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Scan shift is off in functional use.
set_case_analysis 0 [get_ports scan_en]
# The ring node runs on clk_ring through its clock mux.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# PORT ELECTRICAL
set stream_inputs [get_ports {in_valid in_data[*] in_eol in_eos in_eof out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*] out_eol out_eos out_eof}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_sop}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_sop}]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $stream_inputs $ring_inputs $scan_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ring rst_core_n rst_ring_n}]
set_load 4 $stream_outputs
set_load 10 [concat $ring_outputs $scan_outputs]

source /opt/signoff/sdc.tcl

# STREAM PORTS
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 375 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 420 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# SCAN PORTS
# Outside shift the chains carry no data, and the scan ports take the stream budgets on clk_core.
set_input_delay {*}$core_outside -max 375 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 420 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# RING PORTS
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 4500 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4500 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RESETS
# Both reset pins are asynchronous and reach only the first stage of a synchronizer, so one core period bounds them.
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# An asynchronous pin has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# CLOCK CROSSINGS
# Requests and acknowledges cross through synchronizers, and the held data they qualify must settle within one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The ring and core clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Status and acknowledges back to the ring node get the same bound as the forward direction.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# No hold relation exists from the core clock to the ring clock.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
