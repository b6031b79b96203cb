# DERIVATIVE WITH 256x128 LINE BUFFERS
# Sourced last by flow/settings.tcl when GRADE=wide.
set_thread_count 8
set macro_master fakeram_256x128

# LIBRARIES
# flow/settings.tcl has read the released macro's view already. The
# derivative's macro has a typical view only as well, so every corner reads it
# and the constraints derate it.
foreach corner $corners {
  read_liberty -corner $corner $platform/lib/NLDM/$macro_master.lib
}

# MACRO NAMES
# One macro per line buffer, found by master and numbered by the index in its
# instance name.
proc line_buffer_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} {
      continue
    }
    if {![regexp {\[(\d+)\\?\][^\[]*$} [$inst getName] -> buffer]} {
      error "macro [$inst getName] carries no buffer index"
    }
    if {[dict exists $macros $buffer]} {
      error "two macros of buffer $buffer"
    }
    dict set macros $buffer $inst
  }
  if {[dict size $macros] != 7} {
    error "found [dict size $macros] line buffer macros, expected 7"
  }
  return $macros
}

# FLOORPLAN
# Facing pairs with channels sized from the signals at their mouths, at the
# west end of the north edge. Against one channel per macro they gave the
# shorter buses for a block 9.6 um narrower, and a centred block spread the
# datapath around it.
set macro_arrangement pairs
set macro_block west

# GLOBAL PLACEMENT
# After the tree, the global route overflowed by one M4 track just below the
# macro row near (87, 27), where the buses turn east and west into the
# channel mouths. The placer makes room for wires where its trial routes are
# crowded.
set global_place_options -routability_driven
