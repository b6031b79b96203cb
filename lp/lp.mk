# POWER RECOVERY, RELEASE 1.6
# The level rebuilds release 1.4's function from RTL with clock gates on the
# pair input registers, the window staging slots and the enable registers, in
# release 1.0's outline, pins, floorplan, grid and macro taps. Its RTL stands
# whole in lp/rtl.
.DEFAULT_GOAL := lp-layout

# SYNTHESIS
SYNTH_SCRIPT := tools/synth_lp.tcl

include $(wildcard lp/bench.mk lp/layout.mk lp/checks.mk lp/views.mk lp/power.mk)
