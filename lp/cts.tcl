# The released stage builds the tree, taps the macro clocks, repairs timing
# and legalizes in one session. The spare flops must leave crowded leaves
# after the tree is built and before any clock is timed or repaired, so the
# tree command is wrapped to move them as soon as it returns.
rename clock_tree_synthesis build_clock_tree
proc clock_tree_synthesis {args} {
  build_clock_tree {*}$args
  uplevel #0 {source lp/spare_leaves.tcl}
}
source flow/cts.tcl

# PORT BUFFERS
# Hold repair after routing swapped stream port buffers for delay cells in
# the derivative although no hold path through them needed it. The buffers
# keep their cells, and hold cells go behind them where needed.
foreach inst [$block getInsts] {
  if {[regexp {^(input|output)\d+$} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

write_db $pnr_dir/7_cts.odb
write_def $pnr_dir/7_cts.def
