# Repair gives every tied pin a tie cell of its own. Pins of one macro that
# sit next to each other on its edge share one instead, up to the fanout limit
# and within a short span, and the tie cells left without a load are removed.
# The shared nets are marked dont_touch, since repair would split them again.
proc share_macro_ties {max_loads max_span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT"} continue
      set iterm
    }] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads [lmap iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set iterm
    }]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set load [lindex $loads 0]
    set load_inst [$load getInst]
    if {![[$load_inst getMaster] isBlock]} {
      continue
    }
    lassign [$load getAvgXY] found x y
    dict lappend groups [list [$load_inst getName] [$master getName]] [list $x $y $inst $load $net]
  }

  set removed 0
  set shared {}
  dict for {key members} $groups {
    set members [lsort -integer -index 1 [lsort -integer -index 0 $members]]
    set keep ""
    foreach member $members {
      lassign $member x y inst load net
      if {$keep ne "" && $count < $max_loads
          && abs($x - $first_x) + abs($y - $first_y) <= $max_span * $dbu} {
        $load disconnect
        $load connect $keep
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr count
        incr removed
        continue
      }
      set keep $net
      lappend shared $net
      set first_x $x
      set first_y $y
      set count 1
    }
  }
  foreach net $shared {
    $net setDoNotTouch 1
  }
  puts "shared macro tie cells: removed $removed"
}
