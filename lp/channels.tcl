read_db $::env(PNR_DIR)/1_floorplan.odb
source flow/settings.tcl

# CHANNELS
# Each pair's channel lies between its mirrored lo macro and its hi macro and
# reaches from the macro row's foot to the core's north edge. The spare plan,
# the spare check and the path classes read the channels from this file, in
# the derivative's columns, with the pair as the channel's line buffer.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  if {![regexp {g_pair\\?\[(\d+)\\?\][./]u_(lo|hi)[./]u_macro$} [$inst getName] -> pair half]} {
    error "macro [$inst getName] is not a line buffer half"
  }
  dict set macros $pair $half [$inst getBBox]
}
if {[dict size $macros] != 7} {
  error "found [dict size $macros] macro pairs, expected 7"
}

set core_top [[$block getCoreArea] yMax]
set channel_file [open $pnr_dir/channels.csv w]
puts $channel_file "channel,buffers,x0,x1,y0,y1"
foreach pair [lsort -integer [dict keys $macros]] {
  set lo [dict get $macros $pair lo]
  set hi [dict get $macros $pair hi]
  if {[$hi xMin] <= [$lo xMax]} {
    error "pair $pair has no channel between its macros"
  }
  puts $channel_file [format "%d,%d,%.3f,%.3f,%.3f,%.3f" $pair $pair [ord::dbu_to_microns [$lo xMax]] \
    [ord::dbu_to_microns [$hi xMin]] [ord::dbu_to_microns [$lo yMin]] [ord::dbu_to_microns $core_top]]
}
close $channel_file
puts "channels: [dict size $macros]"
