source [file join [file dirname [info script]] func.sdc]

# BIST SELECT
# Only the BIST drives the macros here. The select flop stores its value inverted on QN, so QN at 0 holds the select at 1.
set_case_analysis 0 [get_pins {u_mbist.bist_sel_q*/QN}]
