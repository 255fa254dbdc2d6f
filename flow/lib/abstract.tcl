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
