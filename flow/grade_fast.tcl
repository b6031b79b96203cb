# SPEED GRADE 1.2 GHZ
# The fast grade's layout settings, sourced last by flow/settings.tcl when
# GRADE=fast. Each stands here with the paths that call for it.
