# The partitions' views say nothing of the gates behind their pins, so a diode is
# placed beside every partition input and beside every gate that a partition
# drives, before the nets are routed. A net that joins only partition pins is a
# hop straight across a channel, a few square microns of Metal3 far below the
# ratio limit, and gets none: its diode would be legalized into the strip, since
# the channels have no rows, and pull the hop up the channel after it.
proc place_block_diodes {master diode} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode]
  set count 0
  foreach inst [instances_of $master] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set hop [expr {[llength [$net getBTerms]] == 0}]
      foreach other [$net getITerms] {
        if {![[[$other getInst] getMaster] isBlock]} {
          set hop 0
        }
      }
      if {$hop} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend places [inst_centre [$load getInst]]
          }
        }
      }
      foreach place $places {
        set name diode_[incr count]
        set cell [odb::dbInst_create $block $diode_master $name]
        [$cell findITerm A] connect $net
        lassign $place x y
        $cell setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
        $cell setPlacementStatus PLACED
      }
    }
  }
  puts "antenna: $count diodes beside the partitions' pins and the gates they drive"
  return $count
}
