# usage: sta -no_init -exit flat_timing.tcl, with FLAT_TOP, FLAT_PART (whole sign-off runs' folders),
# FLAT_CORNER (slow, typ or fast), FLAT_MODE (func or shift), FLAT_PARTITIONS and FLAT_SDC in the environment
set top_run $::env(FLAT_TOP)
set part_run $::env(FLAT_PART)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partitions $::env(FLAT_PARTITIONS)
set label "$mode $corner"

proc fail {text {check flat}} {
  puts "FAIL $check $::label: $text"
  exit 1
}

# the routed netlists and their parasitics, from each level's whole sign-off run
set found {}
foreach run [list $top_run $part_run] {
  set netlist $run/layout/final.v
  set spefs [glob -nocomplain $run/parasitics/*${corner}*.spef]
  if {![file exists $netlist]} {
    fail "no routed netlist $netlist: run a whole sign-off of the level first"
  }
  if {[llength $spefs] != 1} {
    fail "no single $corner parasitics file in $run/parasitics: run a whole sign-off of the level first"
  }
  lappend found $netlist [lindex $spefs 0]
}
lassign $found top_netlist top_spef part_netlist part_spef

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
if {$corner eq "slow"} {
  set cells sg13g2_stdcell_slow_1p08V_125C
  set macros slow_1p08V_125C
} elseif {$corner eq "typ"} {
  set cells sg13g2_stdcell_typ_1p20V_25C
  set macros typ_1p20V_25C
} elseif {$corner eq "fast"} {
  set cells sg13g2_stdcell_fast_1p32V_m40C
  set macros fast_1p32V_m55C
} else {
  fail "unknown corner $corner"
}
read_liberty $platform/$cells.lib
foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram/${macro}_$macros.lib
}

read_verilog $part_netlist
read_verilog $top_netlist
if {[catch {link_design enc_top} message]} {
  fail "link: $message"
}

set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {source $::env(FLAT_SDC)} message]} {
  fail "constraints: $message"
}

# parasitics, each partition's under its instance
if {[catch {read_spef $top_spef} message]} {
  fail "parasitics of the top: $message"
}
for {set index 0} {$index < $partitions} {incr index} {
  if {[catch {read_spef -path u_part$index $part_spef} message]} {
    fail "parasitics of u_part$index: $message"
  }
}

# every net that drives a load must carry parasitics, or the slack is an estimate
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found} $annotation -> count listed]} {
  fail "no parasitic annotation report"
}
set missing {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  # outputs that nothing reads, such as the frame buffer's port A data, need none
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    continue
  }
  lappend missing $name
}
puts "parasitics: $count unannotated drivers, [llength $missing] of them with loads"
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers with loads have no parasitics: [lrange $missing 0 4]"
}

# Clock arrival at every register and SRAM clock pin, by level: the insertion
# delay and the spread of arrivals across the hierarchy. This is a spread, not
# the skew between launching and capturing pairs.
if {$mode eq "func"} {
  foreach clock {clk ring_clk} {
    set groups [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
      set level top
      regexp {^(u_part[0-9]+)/} [get_full_name $pin] -> level
      dict lappend groups $level [get_property $pin arrival_max_rise]
    }
    if {[dict size $groups] == 0} {
      fail "no clock pin on $clock"
    }
    set every {}
    foreach level [lsort [dict keys $groups]] {
      set arrivals [lsort -real [dict get $groups $level]]
      lappend every {*}$arrivals
      puts [format "clock %s %s %s: %d pins, insertion %.3f to %.3f ns, spread %.3f ns" \
        $clock $corner $level [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
        [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }
    set every [lsort -real $every]
    puts [format "clock %s %s all: %d pins, insertion %.3f to %.3f ns, spread %.3f ns" \
      $clock $corner [llength $every] [lindex $every 0] [lindex $every end] \
      [expr {[lindex $every end] - [lindex $every 0]}]]
  }
}

set status 0
foreach {check limit} {setup max hold min} {
  set slack [sta::worst_slack_cmd $limit]
  if {$slack > 1e10 || $slack < -1e10} {
    puts "FAIL flat $check $label: no path was timed"
    set status 1
    continue
  }
  set slack_ns [expr {$slack * 1e9}]
  if {$corner eq "typ"} {
    puts [format "note flat %s %s: worst slack %.3f ns, not judged at the typical corner" $check $label $slack_ns]
  } else {
    set verdict [expr {$slack_ns >= 0 ? "pass" : "FAIL"}]
    if {$slack_ns < 0} {
      set status 1
    }
    puts [format "%s flat %s %s: worst slack %.3f ns" $verdict $check $label $slack_ns]
  }
  report_checks -path_delay $limit -group_path_count 5 -format full_clock_expanded -digits 3
}

# Clock-path slew at every leaf pin of both trees, against the max_transition
# that the timer takes from Liberty for the pin. Sign-off times each level
# alone, so it never sees the slew that the top's tree gives a partition.
set clock_pins [dict create]
set measured [dict create]
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} {
    continue
  }
  set name [get_full_name $pin]
  foreach clock [get_property $pin clocks] {
    dict lappend clock_pins [get_name $clock] $name
  }
  dict set measured $name {}
}
foreach clock [all_clocks] {
  if {![dict exists $clock_pins [get_name $clock]]} {
    fail "no clock pin on [get_name $clock]" "clock slew"
  }
}

# slew, limit and slack of every pin that has a limit, one line each
with_output_to_variable slew_report {report_check_types -max_slew -max_count 100000000 -digits 5 -no_line_splits}
# scan rather than regexp, which read the line for every pin ten times slower
foreach line [split $slew_report \n] {
  if {[scan $line {%s %f %f %f (%[A-Z])%n} name limit slew slack verdict length] == 6
      && $length == [string length $line] && $verdict in {MET VIOLATED}} {
    if {[dict exists $measured $name]} {
      dict set measured $name [list $slew $limit $slack]
    }
  } elseif {![regexp {^(max slew|Pin +Limit +Slew +Slack|-+|)$} $line]} {
    fail "unparsed line in the slew report: $line" "clock slew"
  }
}
dict for {name figures} $measured {
  if {$figures eq ""} {
    fail "no max_transition at clock pin $name" "clock slew"
  }
}

foreach clock [lsort [dict keys $clock_pins]] {
  set worst {}
  set closest {}
  foreach name [dict get $clock_pins $clock] {
    lassign [dict get $measured $name] slew limit slack
    if {$worst eq "" || $slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
    if {$closest eq "" || $slack < [lindex $closest 0]} {
      set closest [list $slack $limit $name]
    }
  }
  puts [format "clock slew %s %s: worst %.3f ns at %s, %d pins, least margin %.3f ns to the %.3f ns max_transition at %s" \
    $label $clock {*}$worst [llength [dict get $clock_pins $clock]] {*}$closest]
}

set over {}
dict for {name figures} $measured {
  if {[lindex $figures 2] < 0} {
    lappend over [list [lindex $figures 2] $name {*}[lrange $figures 0 1]]
  }
}

if {[llength $over] > 0} {
  set status 1
  lassign [lindex [lsort -real -index 0 $over] 0] slack name slew limit
  puts [format "FAIL clock slew %s: %d of %d clock pins over their max_transition, worst %s at %.3f ns against %.3f ns" \
    $label [llength $over] [dict size $measured] $name $slew $limit]
} else {
  puts "pass clock slew $label: [dict size $measured] clock pins within their max_transition"
}
exit $status
