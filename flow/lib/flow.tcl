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

# Wire parasitics of each corner are read as sign-off reads them: the kit's
# nominal extraction rules with capacitance scaled by the spread of its max and
# min rule sets, and the cut resistances that the technology LEF states.
set nominal_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
array set corner_capacitance {
  slow 1.12
  typ 1.0
  fast 0.88
}

# run-time copy of the rules with the corner's capacitance
proc corner_rules {corner} {
  global nominal_rules corner_capacitance build_dir
  set path $build_dir/rc/$corner.rules
  if {[info exists ::rules_written($corner)]} {
    return $path
  }
  set ::rules_written($corner) 1
  file mkdir $build_dir/rc
  set scale $corner_capacitance($corner)
  set source [open $nominal_rules]
  set copy [open $path.tmp w]
  set table ""
  while {[gets $source line] >= 0} {
    if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
      puts $copy $line
      continue
    }
    # rows of distance, coupling, ground and resistance; RESOVER rows hold no capacitance
    set fields [regexp -all -inline {\S+} $line]
    if {$table ne "RESOVER" && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]]} {
      lassign $fields distance coupling ground resistance
      set line [format "%s %.6g %.6g %s" $distance [expr {$coupling * $scale}] [expr {$ground * $scale}] $resistance]
    }
    puts $copy $line
  }
  close $source
  close $copy
  file rename -force $path.tmp $path
  return $path
}

# cut resistance in ohms from the technology LEF, which the platform's wire
# values set ten times lower
proc lef_cut_resistances {} {
  global platform
  set handle [open $platform/lef/sg13g2_tech.lef]
  set found {}
  set layer ""
  set cut 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    } elseif {[regexp {^\s*END\s+(\w+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $handle
  return $found
}

# Estimates before routing foretell the slow corner's extraction.
proc read_wire_rc {} {
  global platform
  source $platform/setRC.tcl
  dict for {layer ohms} [lef_cut_resistances] {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  set_extraction_rules_file -flow [corner_rules slow]
}

# Each loaded corner is extracted with the router's engine and its own rules,
# for the routed repair and the flow's timing views. The constraints are then
# read again, as sign-off reads them after the parasitics, because the port
# budgets count from the mean clock arrival that the wires give.
proc extract_corners {} {
  global build_dir timing_corners
  foreach corner $timing_corners {
    set spef $build_dir/rc/$corner.spef
    extract_to_spef [corner_rules $corner] $spef
    if {[llength $timing_corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
  if {[info exists ::SIGNOFF_MODE]} {
    read_constraints $::SIGNOFF_MODE
  }
}

# The stage reports after routing time the layout on sign-off's own
# extraction, which extract.tcl runs in OpenROAD on a DEF of it. The router's
# engine reads about 0.07 fF more for each pin of a net. On run outline-16b it
# put the worst setup 81 ps (partition) and 78 ps (top) below sign-off's, and
# the setup of single register paths from 0.20 ns worse to 0.12 ns better.
proc extract_as_signoff {} {
  global build_dir project_root
  file mkdir $build_dir/rc
  set def $build_dir/rc/reading.def
  write_def $def
  exec env QT_QPA_PLATFORM=offscreen DEF=$def SPEF_NAME=reading \
    openroad -no_init -exit $project_root/flow/lib/extract.tcl > $build_dir/rc/reading.log 2>@1
  file delete $def
}

# the last extraction of sign-off's, then the mode's constraints after it
proc read_signoff_extraction {mode} {
  global build_dir timing_corners
  foreach corner $timing_corners {
    set spef $build_dir/rc/reading_$corner.spef
    if {[llength $timing_corners] > 1} {
      read_spef -corner $corner $spef
    } else {
      read_spef $spef
    }
  }
  read_constraints $mode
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
  set ::timing_corners $corners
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
      set views [partition_abstract]
      if {[info exists ::partition_views]} {
        set views $views/$::partition_views
      }
      read_liberty {*}$scene $views/enc_part_$corner.lib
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

# From the scan stage on, each stage keeps a copy of the chain order that its
# netlist holds, since the clock stage orders the chains again.
proc save_stage {stage} {
  global build_dir stage_order
  set path [stage_path $stage]
  write_db $path.odb
  write_def $path.def
  write_verilog $path.v
  if {[lsearch $stage_order $stage] >= [lsearch $stage_order scan] && [file exists $build_dir/scan_chains.tsv]} {
    file copy -force $build_dir/scan_chains.tsv ${path}_scan_chains.tsv
  }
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

# An input port whose net reaches logic other than buffers gets a buffer of its
# own, because sign-off asks for one at every port that switches. Setup repair
# behind the tree can take apart the buffers that placement gave a port.
proc buffer_bare_ports {buffer} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^sg13g2_(buf_|inv_|antenna)} [$master getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
      insert_buffer -net [$net getName] -buffer_cell $buffer -buffer_name port_$name -net_name port_${name}_buffered
      puts "ports: [$bterm getName] gets a buffer of its own"
    }
  }
}
