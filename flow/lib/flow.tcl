set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set project_root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
set build_dir $::env(BUILD_DIR)
source $project_root/tools/layout.tcl
set stage_order {floorplan grid place scan clock repair groute route eco final}
set stage_files {
  floorplan 1_floorplan grid 2_grid place 3_place scan 4_scan clock 5_clock
  repair 6_repair groute 7_groute route 8_route eco 9_eco final final
}

array set corner_suffix {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m40C
}
array set macro_suffix {
  slow slow_1p08V_125C
  typ typ_1p20V_25C
  fast fast_1p32V_m55C
}

# The technology and cell views are the flow platform's, which sign-off reads too;
# the SRAMs' come from the kit.
proc read_layouts {} {
  global kit platform design macro_masters
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach master $macro_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
  }
  if {$design eq "enc_top"} {
    read_lef [partition_abstract]/enc_part.lef
  }
}

# One corner, or several under their own names; stages that repair hold read
# the fast corner beside the slow one.
proc read_timing {corners} {
  global kit platform design corner_suffix macro_suffix macro_masters
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scene $platform/lib/sg13g2_stdcell_$corner_suffix($corner).lib
    foreach master $macro_masters {
      read_liberty {*}$scene $kit/sg13g2_sram/lib/${master}_$macro_suffix($corner).lib
    }
    if {$design eq "enc_top"} {
      read_liberty {*}$scene [partition_abstract]/enc_part_$corner.lib
    }
  }
}

proc stage_corners {stage} {
  if {$stage in {repair groute route eco final}} {
    return {slow fast}
  }
  return slow
}

proc partition_abstract {} {
  return [file normalize $::build_dir/../enc_part/abstract]
}

proc read_cell_list {} {
  set handle [open $::env(CELL_LIST)/dont_use.txt]
  set cells [split [string trim [read $handle]] \n]
  close $handle
  return $cells
}

proc read_constraints {{mode func}} {
  global project_root design
  set ::SIGNOFF_MODE $mode
  read_sdc $project_root/constraints/$design.sdc
}

# the tree is built from the clock stage on, and port budgets then follow it
proc tree_built {stage} {
  global stage_order
  return [expr {[lsearch $stage_order $stage] > [lsearch $stage_order clock]}]
}

# clock pins of the SRAMs, whose hold gets a margin of its own
proc sram_clock_pins {} {
  global macro_masters
  set pins {}
  foreach master $macro_masters {
    foreach cell [get_cells -filter "ref_name == $master" *] {
      foreach pin [get_pins -of_objects $cell] {
        if {[string match *_CLK [get_property $pin lib_pin_name]]} {
          lappend pins $pin
        }
      }
    }
  }
  return $pins
}

proc stage_path {stage} {
  global build_dir stage_files
  if {[dict exists $stage_files $stage]} {
    return $build_dir/[dict get $stage_files $stage]
  }
  return $build_dir/$stage
}

proc load_stage {stage} {
  read_db [stage_path $stage].odb
}

proc previous_stage {stage} {
  global stage_order
  return [lindex $stage_order [expr {[lsearch $stage_order $stage] - 1}]]
}

proc save_stage {stage} {
  set path [stage_path $stage]
  write_db $path.odb
  write_def $path.def
  write_verilog $path.v
}

# instances of a master, in the order of their names
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# worst setup slack of each path group, from the end-point report
proc group_slacks {} {
  with_output_to_variable text {report_checks -path_delay max -group_path_count 1 -format end}
  set slacks [dict create]
  set group ""
  foreach line [split $text \n] {
    if {[regexp {group (.+)$} $line -> name]} {
      set group $name
    } elseif {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      dict set slacks $group $slack
      set group ""
    }
  }
  return $slacks
}

proc report_stage_timing {stage} {
  set path [stage_path $stage]
  report_checks -path_delay max -group_path_count 5 -format end > ${path}_setup.rpt
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> ${path}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format end > ${path}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${path}_electrical.rpt
  set handle [open ${path}_summary.rpt w]
  puts $handle "stage $stage"
  dict for {group slack} [group_slacks] {
    puts $handle "slack [string map {{ } _} $group] $slack"
  }
  puts $handle "wns [format %.3f [worst_slack -max]]"
  puts $handle "tns [format %.3f [total_negative_slack -max]]"
  puts $handle "hold_wns [format %.3f [worst_slack -min]]"
  with_output_to_variable area {report_design_area}
  puts $handle [string trim $area]
  puts $handle "instances [llength [[ord::get_db_block] getInsts]]"
  close $handle
  report_wns
  report_tns
  report_design_area
}
