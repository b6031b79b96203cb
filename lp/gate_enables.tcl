# CLOCK GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers to a TIELO net
# that also holds scan_out low, and the released scan stage joins every
# gate's test enable to scan_en. Shift would stop at the registers of any
# gate left off it, so such a gate stops the stage.
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set gates 0
set off {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm SE] getNet]
  if {$net ne $scan_en} {
    lappend off "[$inst getName] ([expr {$net eq "NULL" ? "open" : "on [$net getName]"}])"
  }
}
if {$gates == 0} {
  error "no clock gate found"
}
if {[llength $off]} {
  error "[llength $off] of $gates clock gates are not on scan_en: [join [lrange $off 0 9] {, }]"
}
puts "clock gates: $gates, every test enable on scan_en"
