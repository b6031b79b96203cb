# SPARE FLOPS ON LEAVES
# At most two spare flops share a leaf, as in release 1.3. The tree builder
# clusters sinks by place and can put the flops of two nearby clusters on
# one leaf, so those beyond two move to the nearest leaf of the same root
# that has room, before the clocks are timed and repaired.
source spare/clock_leaves.tcl
set spare_leaf_limit 2
set leaves {}
set spares_on {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|DFFH)} [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  dict set leaves [lindex [leaf_root $leaf] 2] $leaf 1
  if {[string match spare_f* [$inst getName]]} {
    dict lappend spares_on $leaf $inst
  }
}

# From the flop to the nearest pin of a leaf, driver or sink, where its new
# wire would join
proc leaf_distance {leaf inst} {
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [$leaf getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {[$iterm getInst] ne $inst && ($best eq "" || $distance < $best)} {
      set best $distance
    }
  }
  return $best
}

# The nearest other leaf of the same root with room, as {distance leaf}
proc spare_room {leaf inst} {
  global leaves spares_on spare_leaf_limit
  set best ""
  foreach other [dict keys [dict get $leaves [lindex [leaf_root $leaf] 2]]] {
    set count [expr {[dict exists $spares_on $other] ? [llength [dict get $spares_on $other]] : 0}]
    if {$other eq $leaf || $count >= $spare_leaf_limit || [$other getFirstOutput] eq "NULL"} {
      continue
    }
    set distance [leaf_distance $other $inst]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $other]
    }
  }
  if {$best eq ""} {
    error "no leaf of [lindex [leaf_root $leaf] 2] has room for [$inst getName]"
  }
  return $best
}

# The flops that find room nearest move, one at a time.
set moved 0
dict for {leaf insts} $spares_on {
  while {[llength [dict get $spares_on $leaf]] > $spare_leaf_limit} {
    set choice ""
    foreach inst [dict get $spares_on $leaf] {
      set room [spare_room $leaf $inst]
      if {$choice eq "" || [lindex $room 0] < [lindex $choice 0]} {
        set choice [list {*}$room $inst]
      }
    }
    lassign $choice distance other inst
    [$inst findITerm CLK] connect $other
    dict lappend spares_on $other $inst
    dict set spares_on $leaf [lsearch -all -inline -not -exact [dict get $spares_on $leaf] $inst]
    puts [format "spare flop %s: leaf %s to %s, %.1f um from its nearest pin" [$inst getName] [$leaf getName] \
      [$other getName] [ord::dbu_to_microns $distance]]
    incr moved
  }
}
puts "spare flops: [dict size $spares_on] leaves, $moved moved to keep $spare_leaf_limit a leaf"
