# Functional change of a routed level: the new cones from the netlist
# comparison are copied into the database, and only their cells are placed,
# routed and repaired.

# patch lines: cell NAME MASTER, pin NAME PIN KIND REFERENCE [PIN], reconnect INSTANCE PIN KIND NET
proc read_change {path} {
  set handle [open $path]
  set lines {}
  while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend lines $line
    }
  }
  close $handle
  return $lines
}

proc change_net {block kind reference {pin ""}} {
  if {$kind eq "net"} {
    set net [$block findNet $reference]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $reference]
    }
    return $net
  }
  if {$kind eq "instance"} {
    set inst [$block findInst $reference]
    if {$inst eq "NULL"} {
      error "change: no instance $reference in the database"
    }
    set net [[$inst findITerm $pin] getNet]
  } else {
    set bterm [$block findBTerm $reference]
    if {$bterm eq "NULL"} {
      error "change: no port $reference in the database"
    }
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} {
    error "change: $reference $pin drives no net"
  }
  return $net
}

# Creates the new cells and nets, moves each changed register's data pin and
# returns the nets that lost a load. A released net that gains several new
# loads gets one buffer for them, so that a released path sees one load more.
proc apply_change {lines isolation_buffer} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set added {}
  set taps [dict create]
  foreach line $lines {
    switch [lindex $line 0] {
      cell {
        lassign $line - name master_name
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
          error "change: no master $master_name"
        }
        lappend added [odb::dbInst_create $block $master $name]
      }
      pin {
        lassign $line - name pin kind reference reference_pin
        set iterm [[$block findInst $name] findITerm $pin]
        set net [change_net $block $kind $reference $reference_pin]
        if {$kind ne "net"} {
          dict lappend taps [$net getName] $iterm
        } else {
          $iterm connect $net
        }
      }
    }
  }

  # released nets that the new cones read
  set buffer_master [$db findMaster $isolation_buffer]
  set ::change_presets [dict create]
  set count 0
  dict for {name loads} $taps {
    set net [$block findNet $name]
    if {[llength $loads] == 1} {
      [lindex $loads 0] connect $net
      continue
    }
    set buffer [odb::dbInst_create $block $buffer_master change_tap_$count]
    set tapped [odb::dbNet_create $block change_tap_net_$count]
    incr count
    lappend added $buffer
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set ::change_presets $buffer [inst_center [$iterm getInst]]
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $tapped
    foreach load $loads {
      $load connect $tapped
    }
  }
  puts "change: [llength $added] cells added, $count of them buffers on released nets"

  set released_nets {}
  foreach line $lines {
    if {[lindex $line 0] eq "reconnect"} {
      lassign $line - name pin kind reference
      set iterm [[$block findInst $name] findITerm $pin]
      lappend released_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [change_net $block $kind $reference]
    }
  }
  return [list $added $released_nets]
}

proc is_load {iterm} {
  if {![$iterm isInputSignal]} {
    return 0
  }
  return [expr {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]}]
}

# Cells of the old cones that no longer drive a load are removed, with the
# antenna diodes on their nets, until none is left. Returns the names of the
# surviving nets that lost a pin, whose wires must be routed again.
proc sweep_dead_logic {names keep_pattern} {
  set block [ord::get_db_block]
  set removed 0
  set touched $names
  while {[llength $names] > 0} {
    set next {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[is_load $iterm]} {
          incr loads
        } elseif {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      if {$loads > 0 || [llength $drivers] != 1} {
        continue
      }
      set driver [lindex $drivers 0]
      set master [$driver getMaster]
      if {[$master isBlock] || [regexp $keep_pattern [$master getName]]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
          lappend next [$input getName]
        }
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst ne $driver} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      incr removed
    }
    set names [lsort -unique $next]
    lappend touched {*}$names
  }
  puts "change: $removed cells of the old cones removed"
  set surviving {}
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend surviving $name
    }
  }
  return $surviving
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell starts at the mean of the placed cells and ports that it
# connects to, found over a few rounds for cells that see only new cells. A
# buffer on a released net starts at the net's driver.
proc seed_positions {cells {presets {}}} {
  set positions $presets
  set placed [dict create]
  foreach cell $cells {
    dict set placed $cell 0
  }
  for {set round 0} {$round < 30} {incr round} {
    foreach cell $cells {
      if {[dict exists $presets $cell]} {
        continue
      }
      set xs {}
      set ys {}
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst eq $cell} {
            continue
          }
          if {[dict exists $positions $inst]} {
            lassign [dict get $positions $inst] x y
          } elseif {![dict exists $placed $inst] && [$inst isPlaced]} {
            lassign [inst_center $inst] x y
          } else {
            continue
          }
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] > 0} {
        dict set positions $cell [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
      }
    }
  }
  foreach cell $cells {
    if {![dict exists $positions $cell]} {
      error "change: no position for [$cell getName]"
    }
    lassign [dict get $positions $cell] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
}

# Places the cells given with every other cell held, and fails if any other
# cell moved. The new cells are first spread over the free sites by global
# placement, since the means of their connections put a whole cone on a few
# points.
proc place_only {cells {density 0}} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach cell $cells {
    dict set moving $cell 1
  }
  set held {}
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $moving $inst]} {
      continue
    }
    dict set before $inst [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  if {$density > 0} {
    # buffers on released nets stay at their drivers
    set pinned {}
    foreach cell $cells {
      if {[info exists ::change_presets] && [dict exists $::change_presets $cell]} {
        $cell setPlacementStatus FIRM
        lappend pinned $cell
      }
    }
    global_placement -incremental -density $density -keep_resize_below_overflow 0
    foreach cell $pinned {
      $cell setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  dict for {inst location} $before {
    if {[$inst getLocation] ne $location} {
      incr moved
    }
  }
  if {$moved > 0} {
    error "change: $moved released cells moved in legalization"
  }
  puts "change: [llength $cells] cells legalized, no other cell moved"
}

# wires of the nets whose pins changed are taken off, so that the incremental
# global route and the detailed router route them again
proc unroute_nets {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "change: $count nets to route again"
  return $count
}

# nets connected to the cells given
proc nets_of {cells} {
  set nets {}
  foreach cell $cells {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

# Released cells are held in place and size, and released nets keep their
# buffering, so that repair works only on the new cells and the nets that
# they drive. A released net that the change's loads took over the fanout
# limit is left free, so that repair can split it. Returns what was held.
proc hold_released {prefix {max_fanout 8}} {
  set block [ord::get_db_block]
  set held_cells {}
  foreach inst [$block getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held_cells $inst
    }
  }
  set held_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set free 0
    set loads 0
    set new_loads 0
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal] && [string match $prefix* $name]} {
        set free 1
      }
      if {[is_load $iterm]} {
        incr loads
        if {[string match $prefix* $name]} {
          incr new_loads
        }
      }
    }
    if {$loads > $max_fanout && $new_loads > 0} {
      puts "change: [$net getName] has $loads loads, $new_loads of them new, and is left to repair"
      set free 1
    }
    if {!$free} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  puts "change: [llength $held_cells] cells and [llength $held_nets] nets held"
  return [list $held_cells $held_nets]
}

proc release_held {held} {
  lassign $held cells nets
  foreach inst $cells {
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst [[ord::get_db_block] getInsts] {
    $inst setDoNotTouch 0
  }
}

proc instance_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Cells that repair added take the change's prefix, so that later steps know
# them. Returns every cell of the change.
proc prefix_new_cells {existing prefix} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name]} {
      $inst rename $prefix$name
      lappend cells $inst
    } elseif {[string match $prefix* $name]} {
      lappend cells $inst
    }
  }
  return $cells
}
