set_units -time ps -capacitance fF

# CLOCKS
# In shift the ring node takes clk_core through its clock mux, so one clock shifts every flop.
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# MODE
# Every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The ring node is clocked by clk_core.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# PORT ELECTRICAL
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set stream_inputs [get_ports {in_valid in_data[*] in_eol in_eos in_eof out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*] out_eol out_eos out_eof}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid ring_in_sop}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid ring_out_sop}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [concat $scan_inputs $stream_inputs $ring_inputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ring rst_core_n rst_ring_n}]
set_load 4 $stream_outputs
set_load 10 [concat $scan_outputs $ring_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]

# SCAN PORTS
set_input_delay {*}$core_outside -max 4500 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 4500 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# STREAM PORTS
set_input_delay {*}$core_outside -max 375 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 420 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# RING PORTS
set_input_delay {*}$core_outside -max 4500 $ring_inputs
set_input_delay {*}$core_outside -min 0 $ring_inputs
set_output_delay {*}$core_outside -max 4500 $ring_outputs
set_output_delay {*}$core_outside -min 0 $ring_outputs

# RESETS
# Both reset pins are asynchronous and reach only the first stage of a synchronizer, so one shift period bounds them.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# An asynchronous pin has no hold relation to the clock.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
