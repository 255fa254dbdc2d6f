# One corner a session, because a session with several corners loaded writes the
# slow clock-to-output into the fast view. VIEWS=handoff writes the views that
# ship, into abstract/views; the others are the flow's, which the top's layout
# was built around and reads.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set abstract $build_dir/abstract
file mkdir $abstract
set handoff [expr {[info exists ::env(VIEWS)] && $::env(VIEWS) eq "handoff"}]
if {$handoff} {
  set ::partition_views views
}

load_stage final
read_timing $corner
read_wire_rc

# The views are written without port drivers, since the clock port's driver would
# otherwise be counted into every arc of the model. The clocks are propagated, so
# the views carry the routed tree's insertion delay.
set ::timing_model 1
set ::clock_tree_built 1
read_constraints

if {!$handoff} {
  extract_corners

  write_timing_model -library_name ${design}_$corner $abstract/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract/$design.lef
  }

  # Sign-off's antenna check counts the gate area behind a pin on every layer,
  # whatever layer the view names, so the view names none and the top's router
  # then repairs the nets into the partition by the same reading.
  if {$corner eq "slow"} {
    set handle [open $abstract/$design.lef]
    set text [read $handle]
    close $handle
    regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER \S+ ;} $text {\1 ;} text
    set handle [open $abstract/$design.lef w]
    puts -nonewline $handle $text
    close $handle
  }
  exit
}

# The views that ship take the wires of sign-off's extraction (extract.tcl),
# with the constraints read again after them, as sign-off reads them. The
# router's own extraction put the top's view up to 78 ps off sign-off's timing
# at its ports. Sign-off's timer does not speed up a gate whose inputs switch
# together, which the router's timer does, so these views time such inputs
# one by one.
read_spef $build_dir/rc/openrcx_$corner.spef
read_constraints
time_inputs_singly
file mkdir $abstract/views
write_timing_model -library_name ${design}_$corner $abstract/views/${design}_$corner.lib

proc liberty_lines {path} {
  set handle [open $path]
  set lines [split [read $handle] \n]
  close $handle
  return $lines
}

# {templates {name text} groups {{pin key first last} ...}} of a view's lines
proc liberty_groups {lines} {
  set templates {}
  set groups {}
  set pin ""
  set count [llength $lines]
  for {set index 0} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*lu_table_template\s*\(\s*(\w+)\s*\)} $line -> name]} {
      set first $index
      while {![string match *\}* [lindex $lines $index]]} {
        incr index
      }
      dict set templates $name [join [lrange $lines [expr {$first + 1}] $index] \n]
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set seen {}
    } elseif {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set first $index
      set depth 0
      set head {}
      while 1 {
        set line [lindex $lines $index]
        if {[regexp {^\s*(related_pin|timing_type|sdf_cond|when)\s*:} $line]} {
          lappend head [string trim $line]
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} {
          break
        }
        incr index
      }
      dict incr seen $head
      lappend groups [list $pin [list {*}$head [dict get $seen $head]] $first $index]
    }
  }
  return [list templates $templates groups $groups]
}

# a group's text with each template named by its indices
proc group_signature {lines first last templates} {
  set text {}
  foreach line [lrange $lines $first $last] {
    if {[regexp {\((\w+)\)\s*\{} $line -> name] && [dict exists $templates $name]} {
      set line [string map [list "($name)" "([dict get $templates $name])"] $line]
    }
    lappend text $line
  }
  return [join $text \n]
}

# The top ties part_id of each partition to the partition's own number, and the
# ring decode compares the node address with it. A view of the free pins takes
# the worst number at every arc, 0.21 ns above flat timing at the slow corner
# for ring_in_addr[14] of u_part0. So the view is written again for each number
# and every arc that changes with it is kept once for each, under a when
# condition, which the top's timer resolves from its tie cells.
if {$design eq "enc_part"} {
  set path $abstract/views/${design}_$corner.lib
  set tied {part_id[1] part_id[0]}
  set free [liberty_lines $path]
  set free_groups [liberty_groups $free]

  # a view for each tie-off
  set variants {}
  set bits [llength $tied]
  for {set value 0} {$value < (1 << $bits)} {incr value} {
    set terms {}
    for {set bit 0} {$bit < $bits} {incr bit} {
      set port [lindex $tied $bit]
      set level [expr {($value >> ($bits - 1 - $bit)) & 1}]
      set_case_analysis $level [get_ports $port]
      lappend terms [expr {$level ? $port : "!$port"}]
    }
    write_timing_model -library_name ${design}_$corner $path.tied
    set lines [liberty_lines $path.tied]
    file delete $path.tied
    set found [liberty_groups $lines]
    set by_key {}
    foreach group [dict get $found groups] {
      lassign $group pin key first last
      dict set by_key [list $pin $key] [list $first $last]
    }
    lappend variants [list $value [join $terms " & "] $lines [dict get $found templates] $by_key]
  }
  unset_case_analysis [get_ports $tied]

  # arcs that change with the tie-off, one copy for each
  set replaced {}
  set used {}
  foreach group [dict get $free_groups groups] {
    lassign $group pin key first last
    if {$pin in $tied} {
      continue
    }
    set signature [group_signature $free $first $last [dict get $free_groups templates]]
    set differs 0
    foreach variant $variants {
      lassign $variant value condition lines templates by_key
      if {![dict exists $by_key [list $pin $key]]} {
        set differs 1
        continue
      }
      lassign [dict get $by_key [list $pin $key]] start end
      if {[group_signature $lines $start $end $templates] ne $signature} {
        set differs 1
      }
    }
    if {!$differs} {
      continue
    }
    set copies {}
    foreach variant $variants {
      lassign $variant value condition lines templates by_key
      if {![dict exists $by_key [list $pin $key]]} {
        continue
      }
      lassign [dict get $by_key [list $pin $key]] start end
      foreach line [lrange $lines $start $end] {
        if {[regexp {\((template_\d+)\)\s*\{} $line -> name]} {
          dict set used tied${value}_$name [dict get $templates $name]
          set line [string map [list "($name)" "(tied${value}_$name)"] $line]
        }
        lappend copies $line
        if {[regexp {^\s*timing_type\s*:} $line]} {
          lappend copies "        when : \"$condition\";"
        }
      }
    }
    dict set replaced $first [list $last $copies]
  }

  # the copies' templates go ahead of the cell
  set edited {}
  set count [llength $free]
  for {set index 0} {$index < $count} {incr index} {
    set line [lindex $free $index]
    if {[dict exists $replaced $index]} {
      lassign [dict get $replaced $index] last copies
      lappend edited {*}$copies
      set index $last
      continue
    }
    if {[dict size $used] && [regexp {^\s*cell\s*\(} $line]} {
      dict for {name text} $used {
        lappend edited "  lu_table_template($name) \{" $text
      }
      set used {}
    }
    lappend edited $line
  }
  set handle [open $path w]
  puts -nonewline $handle [join $edited \n]
  close $handle
  puts "views: [dict size $replaced] arcs of $design kept for each value of $tied"
}

# The model's minimum period counts the top's own paths and those into the
# partitions, not the paths inside them, so each clock's is raised to the
# partition's own where that is longer.
proc minimum_periods {lines} {
  set found {}
  set pin ""
  set period 0
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set period 0
    } elseif {[regexp {timing_type\s*:\s*minimum_period\s*;} $line]} {
      set period 1
    } elseif {$period && [regexp {values\s*\(\s*"([0-9.eE+-]+)"} $line -> value]} {
      dict set found $pin $value
      set period 0
    }
  }
  return $found
}

if {[info exists partition_master]} {
  set handle [open [partition_abstract]/views/${partition_master}_$corner.lib]
  set inside [minimum_periods [split [read $handle] \n]]
  close $handle
  set handle [open $abstract/views/${design}_$corner.lib]
  set lines [split [read $handle] \n]
  close $handle
  set own [minimum_periods $lines]
  set pin ""
  set period 0
  set edited {}
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] || [regexp {^\s*timing\s*\(\s*\)} $line]} {
      set period 0
    } elseif {[regexp {timing_type\s*:\s*minimum_period\s*;} $line]} {
      set period 1
    } elseif {$period && [dict exists $inside $pin] && [dict exists $own $pin]
        && [dict get $inside $pin] > [dict get $own $pin]} {
      set line [string map [list "\"[dict get $own $pin]\"" "\"[dict get $inside $pin]\""] $line]
    }
    lappend edited $line
  }
  set handle [open $abstract/views/${design}_$corner.lib w]
  puts -nonewline $handle [join $edited \n]
  close $handle
}
