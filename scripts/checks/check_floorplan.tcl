# usage: BLOCK=enc_part|enc_top LAYOUT=placed.def [PIN_ORDER=pins.tsv] [PARTITION_ABSTRACT=enc_part.lef]
#   [PENDING=signoff/pending] openroad -no_init -exit check_floorplan.tcl
# Holds a placed or routed layout and the flow's settings to the floorplan and scan targets.

set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set block_name $::env(BLOCK)
set failures 0

# A miss that the pending list names as floorplan-LEVEL-ITEM, with the item's
# words joined by hyphens, is printed as open. PENDING= reads no list.
set pending_file $root/signoff/pending
if {[info exists ::env(PENDING)]} {
  set pending_file $::env(PENDING)
}
set pending [dict create]
if {$pending_file ne ""} {
  set handle [open $pending_file]
  foreach line [split [read $handle] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {[string match floorplan-$block_name-* $key]} {
      dict set pending $key [string trim [string range [string trim $line] [string length $key] end]]
    }
  }
  close $handle
}
set outcomes [dict create]

proc result {ok item text} {
  global failures pending outcomes block_name
  set key floorplan-$block_name-[string map {{ } -} $item]
  if {$ok} {
    puts "pass  $item: $text"
    if {![dict exists $outcomes $key]} {
      dict set outcomes $key pass
    }
    return
  }
  dict set outcomes $key fail
  if {[dict exists $pending $key]} {
    puts "open  $item: $text (pending: [dict get $pending $key])"
  } else {
    puts "FAIL  $item: $text"
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# inputs
if {[catch {
  set layout $::env(LAYOUT)
  source $root/flow/$block_name/setup.tcl
  set handle [open $root/signoff/$block_name.limits.toml]
  set limits [read $handle]
  close $handle
  if {![regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits -> spec_top_layer]} {
    error "no top_layer in signoff/$block_name.limits.toml"
  }
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  # every SRAM of the kit, so that one the level may not hold is read and named
  foreach sram [lsort [glob $kit/sg13g2_sram/lef/RM_IHPSG13_*.lef]] {
    read_lef $sram
  }
  if {$block_name eq "enc_top"} {
    set abstract [file dirname $layout]/../enc_part/abstract/enc_part.lef
    if {[info exists ::env(PARTITION_ABSTRACT)] && $::env(PARTITION_ABSTRACT) ne ""} {
      set abstract $::env(PARTITION_ABSTRACT)
    }
    read_lef $abstract
  }
  read_def $layout
} message]} {
  puts "FAIL  inputs: $message"
  exit 2
}

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# cells and macros
set macros {}
set cell_area 0.0
set flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  set name [$master getName]
  if {[regexp {^sg13g2_s?df} $name]} {
    incr flops
    if {[string match sg13g2_sdf* $name]} {
      lappend scan_flops $inst
    }
  }
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    result 0 placed "[$inst getName] is not placed"
  }
}

# utilization, standard cells and macros over the core
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [microns [$box getDX]] * [microns [$box getDY]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$block_name eq "enc_part"} {
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  result [expr {$utilization <= $target_utilization}] utilization \
    [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, cells alone %.1f%%), target %.1f%% when routed" \
      $utilization $cell_area $macro_area [expr {100.0 * $cell_area / $core_area}] $target_utilization]
} else {
  # The top has no utilization target: its strip's rows are sized from its
  # global route and timing, so its use of them is shown, not judged.
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
  puts [format "note  utilization: %.1f%% of the top's rows (cells %.0f um2, rows %.0f um2)" \
    [expr {100.0 * $cell_area / $row_area}] $cell_area $row_area]
  set outline [expr {$die_width * $die_height / 1.0e6}]
  result [expr {$outline <= 7.0}] outline [format "%.0f x %.0f um, %.2f mm2 of 7.00" $die_width $die_height $outline]
}

# keep-outs: no cell within a macro's halo
if {$block_name eq "enc_part"} {
  set halo_x $macro_halo_x
  set halo_y $macro_halo_y
} else {
  set halo_x $partition_halo
  set halo_y $partition_halo
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[microns [$box xMin]] - $halo_x}]
  set y1 [expr {[microns [$box yMin]] - $halo_y}]
  set x2 [expr {[microns [$box xMax]] + $halo_x}]
  set y2 [expr {[microns [$box yMax]] + $halo_y}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[microns [$cell xMax]] > $x1 && [microns [$cell xMin]] < $x2 &&
        [microns [$cell yMax]] > $y1 && [microns [$cell yMin]] < $y2} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] lies within the keep-out of [$macro getName]"
      }
    }
  }
}
result [expr {$intruders == 0}] keep-outs \
  "$intruders cells within $halo_x x $halo_y um of [llength $macros] macros"

# pin sides
proc pin_edge {bterm} {
  global die_width die_height
  set box [$bterm getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2.0}]
  set distances [list [list north [expr {$die_height - $y}]] [list south $y] \
    [list west $x] [list east [expr {$die_width - $x}]]]
  return [list [lindex [lsort -real -index 1 $distances] 0 0] $x $y]
}

if {$block_name eq "enc_part"} {
  set sides {
    {enc_*} south
    {ring_in_* scan_in*} west
    {ring_out_* scan_out*} east
    {*} north
  }
} else {
  set sides {
    {enc_* trig_i* tbase_i*} south
    {*} north
  }
}
set misplaced 0
set pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  lassign [pin_edge $bterm] edge x y
  foreach {patterns side} $sides {
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {$matched} {
      break
    }
  }
  if {$edge ne $side} {
    incr misplaced
    puts "      $name is on the $edge edge, expected $side"
  }
}
result [expr {$misplaced == 0 && $pins > 0}] "pin sides" "$misplaced of $pins signal pins off their edge"

# pin order: every port on the edge, layer and offset that the file gives
if {$block_name eq "enc_top"} {
  source $root/flow/lib/pin_order.tcl
  set order_file $root/flow/enc_top/pin_order.tsv
  if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
    set order_file $::env(PIN_ORDER)
  }
  set order_name [file tail $order_file]
  if {[catch {read_pin_order $order_file} pin_order]} {
    result 0 "pin order" $pin_order
  } else {
    set tolerance 0.005
    set problems {}
    set off 0
    set absent 0
    set listed {}
    foreach row $pin_order {
      lassign $row port edge order layer offset
      lappend listed $port
      set bterm [$block findBTerm $port]
      if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        incr absent
        lappend problems "$port is in $order_name but not in the layout"
        continue
      }
      lassign [pin_edge $bterm] actual_edge x y
      set actual_offset [expr {$actual_edge in {north south} ? $x : $y}]
      set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
      set actual_layer [[$box getTechLayer] getName]
      if {$actual_edge ne $edge || $actual_layer ne $layer || abs($actual_offset - $offset) > $tolerance} {
        incr off
        lappend problems [format "%s is on the %s edge in %s at %.3f um, the file has the %s edge in %s at %.3f um" \
          $port $actual_edge $actual_layer $actual_offset $edge $layer $offset]
      }
    }
    set unlisted 0
    foreach bterm [$block getBTerms] {
      if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
        incr unlisted
        lappend problems "[$bterm getName] is in the layout but not in $order_name"
      }
    }
    foreach problem [lrange $problems 0 9] {
      result 0 "pin order" $problem
    }
    result [expr {[llength $problems] == 0}] "pin order" \
      "$off of [llength $pin_order] ports of $order_name off their place by more than $tolerance um, $absent missing from the layout, $unlisted missing from the file"
  }

  # The file is made from the partition abstract, so encoder pins that moved in
  # the partition since are caught here. Half a track is allowed, because
  # u_part1 and u_part3 stand half a track off the top's grid.
  set partitions {}
  foreach inst $macros {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
  set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]
  set encoder_ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(enc_[a-z_]+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
      lappend encoder_ports [list $bterm $bus $bit]
    }
  }
  set channels 0
  if {[llength $partitions] > 0} {
    set channels [llength [lsearch -all -regexp [lmap mterm [[[lindex $partitions 0] getMaster] getMTerms] {$mterm getName}] {^enc_clk_o\[}]]
  }
  set apart 0
  foreach entry $encoder_ports {
    lassign $entry bterm bus bit
    if {$channels == 0 || [llength $partitions] != 4} {
      incr apart
      continue
    }
    set inst [lindex $partitions [expr {$bit / $channels}]]
    set mterm [[$inst getMaster] findMTerm "$bus\[[expr {$bit % $channels}]\]"]
    if {$mterm eq "NULL"} {
      incr apart
      continue
    }
    set box [$mterm getBBox]
    set served [microns [expr {[lindex [$inst getLocation] 0] + ([$box xMin] + [$box xMax]) / 2}]]
    set x [lindex [pin_edge $bterm] 1]
    if {abs($x - $served) > 0.245} {
      incr apart
      puts "      [$bterm getName] lies [format %.3f [expr {$x - $served}]] um from [$inst getName]/[$mterm getName]"
    }
  }
  result [expr {[llength $encoder_ports] > 0 && $apart == 0}] "encoder pins" \
    "$apart of [llength $encoder_ports] off the partition pins they serve"
}

# macros: one instruction SRAM for each encoder channel and one frame buffer in
# a partition, four partitions at the top, nothing else, inside the core and
# clear of each other
if {$block_name eq "enc_part"} {
  set channels [llength [lsearch -all -regexp [lmap bterm [$block getBTerms] {$bterm getName}] {^enc_clk_o\[}]]
  set expected [dict create $imem_master $channels $fbuf_master 1]
} else {
  set expected [dict create $partition_master 4]
}
set found [dict create]
foreach inst $macros {
  dict incr found [[$inst getMaster] getName]
}
set wrong {}
foreach master [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set want [expr {[dict exists $expected $master] ? [dict get $expected $master] : 0}]
  set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
  if {$want != $have} {
    lappend wrong "$have of $master where $want belong"
  }
}
result [expr {[llength $wrong] == 0}] macros \
  [expr {[llength $wrong] == 0 ? "[llength $macros] macros, as the level holds them" : [join $wrong {, }]}]
set outside {}
set overlaps {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
  foreach other [lrange $macros [expr {[lsearch $macros $inst] + 1}] end] {
    set near [$other getBBox]
    if {[$box xMax] > [$near xMin] && [$near xMax] > [$box xMin] && [$box yMax] > [$near yMin] && [$near yMax] > [$box yMin]} {
      lappend overlaps "[$inst getName] and [$other getName]"
    }
  }
}
set problems [concat [lmap name $outside {string cat $name " lies beyond the core"}] \
  [lmap pair $overlaps {string cat $pair " overlap"}]]
result [expr {[llength $problems] == 0}] "macro places" \
  [expr {[llength $problems] == 0 ? "[llength $macros] macros inside the core, none overlapping" : [join $problems {, }]}]

# macro places and orientations
if {$block_name eq "enc_part"} {
  set imems {}
  set fbufs {}
  foreach inst $macros {
    switch -- [[$inst getMaster] getName] \
      $imem_master { lappend imems [list [$inst getName] $inst] } \
      $fbuf_master { lappend fbufs $inst }
  }
  set imems [lmap pair [lsort -dictionary -index 0 $imems] {lindex $pair 1}]
  set west_count [expr {([llength $imems] + 1) / 2}]
  set core_left [microns [$core xMin]]
  set core_right [microns [$core xMax]]
  set core_top [microns [$core yMax]]
  foreach inst $imems {
    if {[lsearch $imems $inst] < $west_count} {
      set expected R90
      set side west
    } else {
      set expected R270
      set side east
    }
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {$side eq "west"} {
      set flush [expr {abs([microns [$box xMin]] - $core_left) < 0.01}]
    } else {
      set flush [expr {abs([microns [$box xMax]] - $core_right) < 0.01}]
    }
    result [expr {$orient eq $expected && $flush}] orientation \
      "[$inst getName] is $orient on the [expr {$flush ? $side : {wrong}}] edge, expected $expected on the $side edge"
  }
  foreach inst $fbufs {
    set box [$inst getBBox]
    set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2.0}]
    set ok [expr {[$inst getOrient] eq "R0" && abs([microns [$box yMax]] - $core_top) < 0.01
                  && $centre > $die_width / 2.0}]
    result $ok orientation "[$inst getName] is [$inst getOrient] at x [format %.1f $centre], expected R0 on the north edge east of the centre"
  }
} else {
  set places {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend places [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [$inst getOrient] [$inst getName]]
  }
  set places [lsort -real -index 0 $places]
  set previous ""
  foreach place $places {
    lassign $place x1 x2 y1 orient name
    set ok [expr {$orient eq "R0" && abs($y1 - $south_margin) < 0.01}]
    if {$previous ne ""} {
      set gap [expr {$x1 - $previous}]
      set ok [expr {$ok && $gap <= $channel_width + 0.01}]
      set beside "from its west neighbour"
    } else {
      set gap $x1
      set beside "from the west edge"
    }
    result $ok partitions [format "%s is %s, %.2f um above the south edge, %.2f um %s" $name $orient $y1 $gap $beside]
    set previous $x2
  }
}

# branch path: no hold delay after the next-address mux
if {$block_name eq "enc_part"} {
  set delayed {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $imem_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![string match A_ADDR* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
          lappend delayed "[[$driver getInst] getName] at [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  result [expr {[llength $delayed] == 0}] "branch path" \
    "[llength $delayed] delay cells drive an instruction memory's address pins[expr {[llength $delayed] > 0 ? ": [join [lrange $delayed 0 3] {, }]" : ""}]"
}

# routing layers
set layers [[ord::get_db_tech] getLayers]
set routing {}
foreach layer $layers {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}
set top_setting [lindex [split $signal_layers -] 1]
result [expr {$top_setting eq $spec_top_layer}] "routing layers" \
  "signals route up to $top_setting, the specification allows $spec_top_layer"
set allowed [lrange $routing 0 [lsearch $routing $spec_top_layer]]
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [$decoder getLayer]
      if {[$layer getName] ni $allowed && [$layer getType] eq "ROUTING"} {
        incr high
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        incr high
      }
    }
  }
}
result [expr {$high == 0}] "routing layers" "$high signal or pin shapes above $spec_top_layer"

# supplies
# Every supply pin must be on its net, every row must have a rail of each net
# along its edges, and every supply pin shape of a macro must take a via of the
# grid from above.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} {
        puts "      [$inst getName]/[[$iterm getMTerm] getName] is on no [string tolower $type] net"
      }
    }
  }
}
result [expr {$unconnected == 0}] "supply pins" "$unconnected supply pins of cells and macros on no supply net"

set rails [dict create]
set vias [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set type [$net getSigType]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        dict lappend vias "[$net getName] [[$via getBottomLayer] getName]" [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } elseif {[[$shape getTechLayer] getName] eq "Metal1" && [$shape getDX] > [$shape getDY]} {
        dict set rails "$type [expr {([$shape yMin] + [$shape yMax]) / 2}]" 1
      }
    }
  }
}
set bare_rows 0
set rows 0
foreach row [$block getRows] {
  incr rows
  set box [$row getBBox]
  set low [$box yMin]
  set high [$box yMax]
  if {!(([dict exists $rails "POWER $low"] && [dict exists $rails "GROUND $high"]) ||
        ([dict exists $rails "GROUND $low"] && [dict exists $rails "POWER $high"]))} {
    incr bare_rows
    if {$bare_rows <= 5} {
      puts "      row [$row getName] at [microns $low] um lacks a rail of each supply"
    }
  }
}
result [expr {$rows > 0 && $bare_rows == 0}] rails "$bare_rows of $rows rows without a power and a ground rail"

set shapes 0
set bare_shapes 0
foreach inst $macros {
  set bare 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} || $net eq "NULL"} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      incr shapes
      set key "[$net getName] [$layer getName]"
      set reached 0
      if {[dict exists $vias $key]} {
        foreach cut [dict get $vias $key] {
          lassign $cut x1 y1 x2 y2
          if {$x1 < [$rect xMax] && $x2 > [$rect xMin] && $y1 < [$rect yMax] && $y2 > [$rect yMin]} {
            set reached 1
            break
          }
        }
      }
      if {!$reached} {
        incr bare
      }
    }
  }
  if {$bare > 0} {
    puts "      [$inst getName] has $bare supply pin shapes without a via"
  }
  incr bare_shapes $bare
}
result [expr {$bare_shapes == 0}] "macro supplies" \
  "$bare_shapes of $shapes supply pin shapes of [llength $macros] macros without a via of the grid"

# scan
result [expr {$flops > 0 && [llength $scan_flops] == $flops}] "scan flops" \
  "[llength $scan_flops] of $flops flops are scan flops"
# The chains are traced from scan_in through SCD and Q, across buffers, inverters
# and delay cells, to scan_out in a partition or to u_part0's scan_in at the top.
# A flop that drives a wide enable reaches its neighbour through the enable's
# whole repeater tree (u_snapshot.copy at the top), so the search goes far.
proc scan_loads {net} {
  set found {}
  set front [list $net]
  set seen 0
  while {[llength $front] > 0 && $seen < 10000} {
    set next {}
    foreach current $front {
      incr seen
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          lappend found [list block "[$inst getName]/$pin"]
        } elseif {$pin eq "SCD" && [string match sg13g2_sdf* [$master getName]]} {
          lappend found [list flop $inst]
        } elseif {[regexp {^sg13g2_(buf_|dlygate)} [$master getName]]} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[string match sg13g2_inv_* [$master getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front [lsearch -all -inline -not $next NULL]
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {A CLK} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

set stitched 0
set on_chains 0
set traced [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  if {$net eq "NULL"} {
    result 0 "scan chain $chain" "no scan_in\[$chain\]"
    continue
  }
  set flops {}
  set ending ""
  set problem ""
  while {$problem eq "" && $ending eq ""} {
    set loads [scan_loads $net]
    set next {}
    foreach load $loads {
      lassign $load kind item
      if {$kind eq "flop"} {
        lappend next $item
      } elseif {$kind eq "port" && $item eq "scan_out\[$chain\]" && $block_name eq "enc_part"} {
        set ending $item
      } elseif {$kind eq "block" && [string match "*/scan_in\\\[$chain\\\]" [string map {\\ {}} $item]] && $block_name eq "enc_top"} {
        set ending $item
      } elseif {$kind eq "block" && [string match "*/scan_in\[$chain\]" [string map {\\ {}} $item]] && $block_name eq "enc_top"} {
        set ending $item
      } elseif {$kind eq "port" && [string match scan_out* $item]} {
        set problem "reaches $item"
      }
    }
    if {[llength $next] > 1} {
      set problem "branches into [llength $next] scan inputs after [llength $flops] flops"
    } elseif {[llength $next] == 1 && $ending eq ""} {
      set flop [lindex $next 0]
      if {[llength $flops] > 20000 || $flop in $flops} {
        set problem "loops"
      }
      lappend flops $flop
      set net [[$flop findITerm Q] getNet]
      if {$net eq "NULL"} {
        set problem "stops at [$flop getName], whose output is open"
      }
    } elseif {$ending eq "" && $problem eq ""} {
      set problem "stops after [llength $flops] flops"
    }
  }
  # Before stitching a partition's scan_in drives no flop, and the top's runs
  # straight into u_part0, so a chain without flops is not stitched yet.
  if {[llength $flops] == 0} {
    continue
  }
  incr stitched
  incr on_chains [llength $flops]
  dict set traced $chain $flops
  set expected [expr {$chain == $scan_chains - 1 ? "ring_clk" : "clk"}]
  set clocks [lsort -unique [lmap flop $flops {clock_port $flop}]]
  if {$problem eq "" && $clocks ne $expected && [llength $flops] > 0} {
    set problem "runs on [join $clocks {, }], expected $expected alone"
  }
  if {$problem eq "" && [llength $flops] > 0 && [string match *stage1* [[lindex $flops end] getName]]} {
    set problem "ends on the synchronizer stage [[lindex $flops end] getName]"
  }
  if {$problem eq ""} {
    result 1 "scan chain $chain" "[llength $flops] flops on $expected, ends at $ending"
  } else {
    result 0 "scan chain $chain" $problem
  }
}
# the chain order that the layout's stage wrote, which the scan shift simulation reads
set order_file [file rootname $layout]_scan_chains.tsv
if {![file exists $order_file]} {
  set order_file [file join [file dirname $layout] scan_chains.tsv]
}
if {$stitched > 0 && [file exists $order_file]} {
  set handle [open $order_file]
  gets $handle
  set listed [dict create]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain clock position name
    dict lappend listed $chain $name
  }
  close $handle
  set differ 0
  dict for {chain flops} $traced {
    set names [lmap flop $flops {string map {\\ {}} [$flop getName]}]
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne $names} {
      incr differ
    }
  }
  result [expr {$differ == 0}] "scan order" "$differ chains differ from [file tail $order_file]"
}
if {$stitched == 0} {
  puts "note  scan chains: not stitched yet, so the $scan_chains chains are not counted"
} else {
  result [expr {$on_chains == [llength $scan_flops]}] "scan chains" \
    "$on_chains of [llength $scan_flops] scan flops lie on the $scan_chains chains"
}

# rows of the pending list that no longer name a miss
dict for {key reason} $pending {
  if {![dict exists $outcomes $key]} {
    puts "FAIL  pending: $key names no item of the check"
    incr failures
  } elseif {[dict get $outcomes $key] eq "pass"} {
    puts "FAIL  pending: $key passes and its row must go"
    incr failures
  }
}

set open [llength [lsearch -all [dict values $outcomes] fail]]
if {$failures > 0} {
  puts "FAIL  $block_name floorplan: $failures checks failed"
  exit 1
}
if {$open > 0} {
  puts "OPEN  $block_name floorplan: $open items open in [file tail $pending_file]"
  exit 0
}
puts "PASS  $block_name floorplan"
exit 0
