read_db $::env(PNR_DIR)/3_pdn.odb
source flow/settings.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same drive and Vt. The two masters
# differ in pins, so the cell is rebuilt under its own name rather than
# swapped. SDFH has only QN, so the chains invert at every stage.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDFH} $master]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> drive vt]} {
    if {[regexp {^(DFF|ASYNC|DHL|DLL|SDFL)} $master]} {
      error "[$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
puts "scan flops: $swapped"

# CLOCK GATE TEST ENABLES
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set old [$enable getNet]
  if {$old eq $scan_en} {
    continue
  }
  puts "clock gate [$inst getName]: test enable moved to scan_en"
  $enable disconnect
  $enable connect $scan_en
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
    odb::dbNet_destroy $old
  }
}

global_connect

write_db $pnr_dir/4_scan.odb
write_def $pnr_dir/4_scan.def
