set_units -time ps -capacitance fF

# CLOCKS
create_clock -name clk_core -period 941 [get_ports clk_core]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk_core in_valid}]
set_load 4 [get_ports {out_valid}]

# STREAM PORTS
set_input_delay -clock clk_core -reference_pin [get_pins {valid_q_reg/CLK}] -max 375 [get_ports {in_valid}]
set_input_delay -clock clk_core -reference_pin [get_pins {valid_q_reg/CLK}] -min 0 [get_ports {in_valid}]
set_output_delay -clock clk_core -reference_pin [get_pins {valid_q_reg/CLK}] -max 420 [get_ports {out_valid}]
set_output_delay -clock clk_core -reference_pin [get_pins {valid_q_reg/CLK}] -min 0 [get_ports {out_valid}]
