# POWER RECOVERY LEVEL
# Sourced last by flow/settings.tcl when GRADE=lp.
set_thread_count 8

# GLOBAL PLACEMENT
# The derivative's stage cuts the chains and plans the spares beside the pins
# of the released pin plan.
set pin_plan flow/pin_plan.csv

# Each chain's flops are grouped by clock net, so that few scan links join
# two gates' clocks and need hold cells (run 40).
set scan_chain_options --clock-order

# SPARE CELLS
# Release 1.0's floorplan has seven channels, each with a cluster of its own,
# so the stripe controller and the output units take a strip's cluster rather
# than one of their own, to keep to 40 clusters.
set spare_plan_options {--unit-clusters strip}

# ECO
# The first round sizes down cells on paths with slack, mostly scan flops
# that repair had sized up (run 41), in percent of those paths and down to a
# setup margin in ps.
set power_recovery_percent 100
set power_recovery_margin 5
