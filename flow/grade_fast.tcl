# SPEED GRADE 1.2 GHZ
# The fast grade's layout settings, sourced last by flow/settings.tcl when
# GRADE=fast. Each stands here with the paths that call for it.

# SCAN CHAINS
# Outside shift the scan inputs are timed on clk_core with the stream budget.
# A chain that starts on a ring flop makes that input a crossing, bounded by
# one period from the reference register's arrival, and at 833 ps it missed
# by 65 ps after the tree. Every chain therefore starts on a core flop.
set scan_chain_options --core-first

# GLOBAL PLACEMENT
# Two layouts at 833 ps left 0.1% of the die over the router's capacity, in
# the reconstruction unit's logic near (185, 25) and the window's near
# (123, 64), and one of them overflowed by two tracks. The placer makes room
# for wires where its trial routes are crowded.
set global_place_options -routability_driven

# ECO
# The first whole sign-off of the grade read +4.2 ps of hold at FF in shift,
# on the scan link from u_stripe_ctrl.rd_cfg_q[102] into the ring node's first
# chain flop, where the ECO's timer had read its 5 ps margin. The ECO mends
# hold to 8 ps, so that sign-off reads at least the 5 ps that the released
# grade's ECO aims at for the chip's flat timing.
set eco_hold_margin 8
