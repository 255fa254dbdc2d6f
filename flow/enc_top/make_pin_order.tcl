set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
source $root/flow/enc_top/setup.tcl
source $root/flow/lib/pin_order.tcl

# outline, partitions and tracks of the top's floorplan
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $::env(PARTITION_ABSTRACT)
read_def $::env(FLOORPLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap pair [lsort -integer -index 0 $partitions] {lindex $pair 1}]
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}

# Pins sit every third track, which leaves the router room beside each pin
# for its vias.
set tracks_apart 3
set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set grid [lsort -integer [[$block findTrackGrid $layer] getGridX]]
set pitch [expr {$tracks_apart * ([lindex $grid 1] - [lindex $grid 0])}]

proc database_units {value} {
  return [expr {round($value * $::dbu)}]
}

# the track at or after a place, at or before it, or nearest to it
proc track {x {side nearest}} {
  global grid
  set index [lsearch -bisect -integer $grid $x]
  set below [lindex $grid [expr {max($index, 0)}]]
  set above [lindex $grid [expr {$below == $x ? $index : $index + 1}]]
  switch -- $side {
    after { return $above }
    before { return $below }
    default { return [expr {$x - $below <= $above - $x ? $below : $above}] }
  }
}

# every bit of the named buses and scalar ports, each bus from bit 0 up
proc bits {args} {
  set found {}
  foreach name $args {
    set bus {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bus [list 0 $port]
      } elseif {[string first "$name\[" $port] == 0 && [regexp {\[(\d+)\]$} $port -> bit]} {
        lappend bus [list $bit $port]
      }
    }
    if {[llength $bus] == 0} {
      error "enc_top has no port $name"
    }
    lappend found {*}[lmap pair [lsort -integer -index 0 $bus] {lindex $pair 1}]
  }
  return $found
}

proc line_up {edge ports first} {
  global places pitch
  set offset $first
  foreach port $ports {
    dict set places $port [list $edge $offset]
    incr offset $pitch
  }
}

proc line_up_to {edge ports last} {
  global pitch
  line_up $edge $ports [expr {$last - ([llength $ports] - 1) * $pitch}]
}

proc centre_on {edge ports centre} {
  global pitch
  line_up $edge $ports [track [expr {$centre - ([llength $ports] - 1) * $pitch / 2}]]
}

set places [dict create]
set die_left [$die xMin]
set die_width [$die dx]

# south: encoder pins straight under the partition pins they serve
# Each takes the track at or east of its partition pin, which lies on the
# top's grid only while the partitions' pitch is a whole number of tracks.
set channels [expr {[llength [bits enc_clk_o]] / [llength $partitions]}]
foreach inst $partitions {
  set partition [lsearch $partitions $inst]
  set partition_left [lindex [$inst getLocation] 0]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {![regexp {^(enc_[a-z_]+)\[(\d+)\]$} [$mterm getName] -> bus channel]} {
      continue
    }
    set box [$mterm getBBox]
    set centre [expr {$partition_left + ([$box xMin] + [$box xMax]) / 2}]
    dict set places "$bus\[[expr {$partition * $channels + $channel}]\]" [list south [track $centre after]]
  }
}

# south: triggers and time base on the middle channel, which takes them up to the strip
set west_side [[lindex $partitions 1] getBBox]
set east_side [[lindex $partitions 2] getBBox]
centre_on south [bits trig_i tbase_i] [expr {([$west_side xMax] + [$east_side xMin]) / 2}]

# north: ring in and out, each from the west end of a 360 um span 40 um in from its corner
set corner_gap [database_units 40]
set ring_span [database_units 360]
line_up north [bits ring_in_valid ring_in_kind ring_in_addr ring_in_data] \
  [track [expr {$die_left + $corner_gap}] after]
line_up north [bits ring_out_valid ring_out_kind ring_out_addr ring_out_data] \
  [track [expr {$die_left + $die_width - $corner_gap - $ring_span}] after]

# north: the middle 1,400 um, result port first and interrupts last
set centre [expr {$die_left + $die_width / 2}]
set middle_half [database_units 700]
line_up north [bits res_data_o res_valid_o res_last_o res_ready_i scan_in] \
  [track [expr {$centre - $middle_half}] after]
centre_on north [bits clk rst_n ring_clk ring_rst_n scan_en scan_mode] $centre
line_up_to north [bits scan_out irq_o] [track [expr {$centre + $middle_half}] before]

# every port once, on a track, and no closer than the pitch to its neighbour
set unplaced {}
foreach bterm [$block getBTerms] {
  if {![dict exists $places [$bterm getName]] && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "no rule places [join $unplaced {, }]"
}
set rows {}
foreach edge {south north} {
  set along {}
  dict for {port place} $places {
    lassign $place side offset
    if {$side eq $edge} {
      lappend along [list $port $offset]
    }
  }
  set order 0
  set previous ""
  foreach pair [lsort -integer -index 1 $along] {
    lassign $pair port offset
    if {[track $offset] != $offset} {
      error "$port at [expr {$offset / double($dbu)}] um is off the $pin_layer_vertical tracks"
    }
    if {$previous ne "" && $offset - $previous < $pitch} {
      error "$port is closer than [expr {$pitch / double($dbu)}] um to its west neighbour"
    }
    set previous $offset
    incr order
    lappend rows [join [list $port $edge $order $pin_layer_vertical \
      [format %.3f [expr {($offset - $die_left) / double($dbu)}]]] \t]
  }
}

# written only when it changes, so that the floorplan is not rebuilt for nothing
set output $root/flow/enc_top/pin_order.tsv
set text "# generated by flow/enc_top/make_pin_order.tcl (make pin-order), do not edit\n"
append text [join $pin_order_columns \t]\n[join $rows \n]\n
set old ""
if {[file exists $output]} {
  set handle [open $output]
  set old [read $handle]
  close $handle
}
if {$text ne $old} {
  set handle [open $output w]
  puts -nonewline $handle $text
  close $handle
  puts "wrote [llength $rows] pins to $output"
} else {
  puts "$output is up to date"
}

# read back as the floorplan reads it
read_pin_order $output
