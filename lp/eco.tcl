# POWER RECOVERY
# The released ECO stage runs as it stands. In the first round, once it has
# read the extracted wires and picked its delay cells, and before it checks
# the modes, cells on paths with slack are sized down to a setup margin, so
# that the round's hold repair pads what this leaves short. Without the move
# list the recovery changed nothing.
proc recover_power {args} {
  trace remove variable ::delay_cells write recover_power
  start_edits
  repair_timing -recover_power $::power_recovery_percent -sequence sizedown \
    -setup_margin $::power_recovery_margin
}
if {$::env(ECO_ROUND) == 1} {
  trace add variable ::delay_cells write recover_power
}
source flow/eco.tcl
