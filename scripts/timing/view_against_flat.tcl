set corner $::env(VIEW_CORNER)
set view_liberty $::env(VIEW_LIBERTY)
set tolerance $::env(VIEW_TOLERANCE)
set work $::env(VIEW_WORK)
set top_folder $::env(FLAT_TOP)
set part_folder $::env(FLAT_PART)
set partitions $::env(FLAT_PARTITIONS)
set sdc $::env(FLAT_SDC)
set label "$corner [file tail $view_liberty]"

proc fail {text} {
  puts "FAIL view $::label: $text"
  exit 1
}

array set cell_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macro_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
if {![info exists cell_suffix($corner)]} {
  fail "unknown corner $corner"
}
foreach path [list $view_liberty $sdc] {
  if {![file exists $path]} {
    fail "no file $path"
  }
}

# A level is read from a whole sign-off run, from a hand-off folder or, for the
# partition, from its abstract folder as its own view.
proc level_files {folder level} {
  global corner cell_suffix
  if {[file exists $folder/layout/final.v]} {
    set spefs [glob -nocomplain $folder/parasitics/$cell_suffix($corner).spef]
    if {[llength $spefs] == 1} {
      return [list netlist $folder/layout/final.v [lindex $spefs 0]]
    }
  } elseif {[file exists $folder/$level.v] && [file exists $folder/$level.$corner.spef]} {
    return [list netlist $folder/$level.v $folder/$level.$corner.spef]
  } elseif {$level eq "enc_part" && [file exists $folder/${level}_$corner.lib]} {
    return [list view $folder/${level}_$corner.lib]
  }
  fail "no $corner netlist and parasitics of $level in $folder"
}
lassign [level_files $top_folder enc_top] top_kind top_netlist top_spef
lassign [level_files $part_folder enc_part] part_kind part_file part_spef

# libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/sg13g2_stdcell_$cell_suffix($corner).lib
if {$part_kind eq "netlist"} {
  foreach macro {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram/${macro}_$macro_suffix($corner).lib
  }
} else {
  read_liberty $part_file
}

# The view's cell has the name of the top's module, so a copy of the view names
# it enc_top_view, and the wrapper instances that.
file mkdir $work
set handle [open $view_liberty]
set view_text [read $handle]
close $handle
if {[regsub -all {(\n\s*cell\s*\(\s*"?)enc_top("?\s*\))} $view_text {\1enc_top_view\2} view_text] != 1} {
  fail "the view has no single cell enc_top"
}
if {![regexp {library\s*\(\s*"?([^")\s]+)} $view_text -> view_library]} {
  fail "the view has no library group"
}
set copy $work/view_$corner.lib
set handle [open $copy w]
puts -nonewline $handle $view_text
close $handle
read_liberty $copy

# wrapper with the view's ports
set names {}
set declarations {}
set ports [[get_lib_cells $view_library/enc_top_view] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} {
    continue
  }
  set range ""
  if {[$port is_bus]} {
    set members [$port member_iterator]
    set indices {}
    while {[$members has_next]} {
      regexp {\[(\d+)\]$} [get_name [$members next]] -> index
      lappend indices $index
    }
    set range "\[[lindex $indices 0]:[lindex $indices end]\] "
  }
  lappend names [get_name $port]
  lappend declarations "  [get_property $port direction] $range[get_name $port];"
}
set wrapper $work/view_wrapper_$corner.v
set handle [open $wrapper w]
puts $handle "module enc_top_wrapper ([join $names {, }]);"
puts $handle [join $declarations \n]
puts $handle "  enc_top_view u_view ([join [lmap name $names {format {.%s(%s)} $name $name}] {, }]);"
puts $handle "endmodule"
close $handle

# Port delays are read as before the tree, so that each counts from the clock
# edge at the port and means the same to the view as to the flat design. The
# bounds that ignore clock latency are taken off, because a view holds only
# plain checks for those ports.
proc apply_constraints {} {
  set ::clock_tree_built 0
  set ::SIGNOFF_MODE func
  source $::sdc
  set_propagated_clock [all_clocks]
  unset_path_exceptions -setup -from [get_ports {enc_data_i* rst_n ring_rst_n}]
}

# {port {setup hold}} slack in ns of every port but the clocks, empty where no path is timed
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap pin [get_property $clock sources] {get_full_name $pin}]
  }
  set found {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    set slacks {}
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      lappend slacks [expr {$slack eq "" || abs($slack) > 1e6 ? "" : $slack}]
    }
    dict set found $name $slacks
  }
  return $found
}

# {clock {rise {early late} fall {early late}}}, a view's internal latency included
proc clock_insertion {} {
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $name -digits 4]
    set edge ""
    foreach line [split $text \n] {
      if {[regexp {^(rise|fall) -> } $line -> mark]} {
        set edge $mark
      } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
        dict set found $name $edge [list $early $late]
        set edge ""
      }
    }
  }
  return $found
}

# {clock period} that the design needs: the period less the worst slack between
# registers of the clock, a partition view's own minimum period included
proc needed_periods {} {
  global part_kind part_file
  set inside {}
  if {$part_kind eq "view"} {
    set handle [open $part_file]
    set inside [minimum_periods [read $handle]]
    close $handle
  }
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set worst ""
    # a partition view is a register of both clocks, so paths are kept by their clocks
    foreach path [find_timing_paths -path_delay max -from [all_registers -clock $name -clock_pins] \
        -to [all_registers -clock $name -data_pins] -group_path_count 5 -endpoint_path_count 1] {
      if {[$path is_path_delay] || [get_name [get_property $path startpoint_clock]] ne $name
          || [get_name [get_property $path endpoint_clock]] ne $name} {
        continue
      }
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst ne ""} {
      set period [expr {[get_property $clock period] - $worst}]
      foreach pin [get_property $clock sources] {
        if {[dict exists $inside [get_full_name $pin]]} {
          set period [expr {max($period, [dict get $inside [get_full_name $pin]])}]
        }
      }
      dict set found $name $period
    }
  }
  return $found
}

# {pin period} of the minimum_period groups of a Liberty text
proc minimum_periods {text} {
  set found {}
  set pin ""
  set period 0
  foreach line [split $text \n] {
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

# The views' checks hold the SDC's derates and their delay arcs do not, so the
# ports and periods are timed with the derates on both sides, as an integration
# with the engine's derates times them. The insertion is compared without
# derates, because the views' clock tree arcs are nominal.
proc measure {} {
  apply_constraints
  set slacks [port_slacks]
  set periods [needed_periods]
  unset_timing_derate
  return [list $slacks $periods [clock_insertion]]
}

# view in the wrapper
read_verilog $wrapper
if {[catch {link_design enc_top_wrapper} message]} {
  fail "link of the wrapper: $message"
}
lassign [measure] view_slacks unused view_insertion

# flat design
if {$part_kind eq "netlist"} {
  read_verilog $part_file
}
read_verilog $top_netlist
if {[catch {link_design enc_top} message]} {
  fail "link: $message"
}
if {[catch {read_spef $top_spef} message]} {
  fail "parasitics of the top: $message"
}
if {$part_kind eq "netlist"} {
  for {set index 0} {$index < $partitions} {incr index} {
    if {[catch {read_spef -path u_part$index $part_spef} message]} {
      fail "parasitics of u_part$index: $message"
    }
  }
}
lassign [measure] flat_slacks flat_periods flat_insertion
puts "flat: [file tail $top_netlist] and [file tail $top_spef], partitions as [file tail $part_file]"

set status 0
dict for {clock edges} $flat_insertion {
  dict for {edge times} $edges {
    if {![dict exists $view_insertion $clock $edge]} {
      puts "FAIL view $label: the view gives no $edge insertion of $clock"
      set status 1
      continue
    }
    lassign $times flat_early flat_late
    lassign [dict get $view_insertion $clock $edge] view_early view_late
    set early [expr {$view_early - $flat_early}]
    set late [expr {$view_late - $flat_late}]
    set verdict [expr {abs($early) > $tolerance || abs($late) > $tolerance ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
      set status 1
    }
    puts [format "%s view %s insertion %s %s: flat %.3f / %.3f ns, view %.3f / %.3f ns, difference %+.3f / %+.3f ns" \
      $verdict $label $clock $edge $flat_early $flat_late $view_early $view_late $early $late]
  }
}

set view_periods [minimum_periods $view_text]
dict for {clock flat_period} $flat_periods {
  set port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  if {![dict exists $view_periods $port]} {
    puts "FAIL view $label: the view gives no minimum period of $clock"
    set status 1
    continue
  }
  set view_period [dict get $view_periods $port]
  set difference [expr {$view_period - $flat_period}]
  set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "pass"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts [format "%s view %s minimum period %s: flat %.3f ns, view %.3f ns, difference %+.3f ns" \
    $verdict $label $clock $flat_period $view_period $difference]
}

# comparison by port group
set groups {ring_in ring_in_* ring_out ring_out_* res res_* irq irq_* trig trig_* tbase tbase_* enc enc_*
  reset *rst_n scan scan_* other *}
set worst {}
set rows {}
foreach port [lsort -dictionary [dict keys $flat_slacks]] {
  if {![dict exists $view_slacks $port]} {
    puts "FAIL view $label: the view has no port $port"
    set status 1
    continue
  }
  foreach {group pattern} $groups {
    if {[string match $pattern $port]} {
      break
    }
  }
  set row [list $port $group]
  foreach check {setup hold} flat [dict get $flat_slacks $port] view [dict get $view_slacks $port] {
    if {$flat eq "" || $view eq ""} {
      if {$flat ne $view} {
        puts "FAIL view $label: $check at $port is timed in [expr {$flat eq "" ? "the view" : "the flat design"}] alone"
        set status 1
      }
      lappend row [expr {$flat eq "" ? "-" : [format %.3f $flat]}] [expr {$view eq "" ? "-" : [format %.3f $view]}] -
      continue
    }
    set difference [expr {$view - $flat}]
    lappend row [format %.3f $flat] [format %.3f $view] [format %+.3f $difference]
    set key [list $group $check]
    if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
      dict set worst $key [list $difference $port]
    }
  }
  lappend rows [join $row \t]
}
foreach port [dict keys $view_slacks] {
  if {![dict exists $flat_slacks $port]} {
    puts "FAIL view $label: the design has no port $port"
    set status 1
  }
}

set table $work/ports_$corner.tsv
set handle [open $table w]
puts $handle [join {port group setup_flat setup_view setup_difference hold_flat hold_view hold_difference} \t]
puts $handle [join $rows \n]
close $handle

foreach {group pattern} $groups {
  foreach check {setup hold} {
    if {![dict exists $worst [list $group $check]]} {
      continue
    }
    lassign [dict get $worst [list $group $check]] difference port
    set verdict [expr {abs($difference) > $tolerance ? "FAIL" : "pass"}]
    if {$verdict eq "FAIL"} {
      set status 1
    }
    puts [format "%s view %s %s %s: worst difference %+.3f ns at %s" $verdict $label $group $check $difference $port]
  }
}
puts "every port: $table"
if {$status == 0} {
  puts [format "pass view %s: every port and clock within %.3f ns of flat timing" $label $tolerance]
} else {
  puts [format "FAIL view %s: the view differs from flat timing by more than %.3f ns" $label $tolerance]
}
exit $status
