source [file join [file dirname [info script]] .. .. constraints_wide func.sdc]

# CLOCKS
# The core clock at 300 ps leaves the macro less than its read access, setup
# and uncertainty, so paths into and out of every macro miss 40 ps.
create_clock -name clk_core -period 300 [get_ports clk_core]
