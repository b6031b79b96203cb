# The 1.2 GHz grade's settings, and one more for its fixed netlist
source flow/grade_fast.tcl

# GLOBAL PLACEMENT
# On the fixed netlist the placer stopped swelling cells once the top 1% of
# its trial routes stood at 0.984 of capacity, and global routing then left
# one M4 edge in the window's logic near (138, 65) one track over. The
# swelling aims at 0.95 of capacity, which leaves the final routes room.
lappend global_place_options -routability_target_rc_metric 0.95
