#!/usr/bin/env tclsh
# usage: make_cell_list.tcl OUTPUT_DIR [LIBERTY ...]

proc usage_error {message} {
  puts stderr "make_cell_list: $message"
  exit 2
}

# liberty reader
# Keeps per cell the attributes the removal rules need. The kit's files hold one
# statement per line, which the reader relies on.
proc read_cells {path} {
  if {[catch {open $path} handle]} {
    usage_error "cannot read $path"
  }
  set cells [dict create]
  set depth 0
  set cell ""
  set cell_depth 0
  set pin ""
  set pin_depth 0
  set table ""
  while {[gets $handle line] >= 0} {
    if {$cell eq "" && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      set cell $name
      set cell_depth $depth
      dict set cells $cell [dict create pins {} groups {} attributes {} rise {}]
    } elseif {$cell ne ""} {
      if {[regexp {^\s*(latch|ff|statetable|test_cell)\s*\(} $line -> group]} {
        if {$pin eq "" && $depth == $cell_depth + 1} {
          dict with cells $cell { lappend groups $group }
        }
      } elseif {$pin eq "" && $depth == $cell_depth + 1 &&
                [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set pin $name
        set pin_depth $depth
        dict set cells $cell pins $pin [dict create direction "" function "" three_state 0]
      } elseif {[regexp {^\s*([a-z_]+)\s*:\s*"?([^";]*)"?\s*;} $line -> key value]} {
        if {$pin ne "" && $depth == $pin_depth + 1} {
          switch -- $key {
            direction { dict set cells $cell pins $pin direction $value }
            function { dict set cells $cell pins $pin function $value }
            three_state { dict set cells $cell pins $pin three_state 1 }
          }
        } elseif {$pin eq "" && $depth == $cell_depth + 1} {
          dict set cells $cell attributes $key $value
        }
      } elseif {$pin ne "" && [regexp {^\s*cell_rise\s*\(} $line]} {
        set table rise
      } elseif {$table eq "rise" && [regexp {^\s*"([0-9.eE+-]+)} $line -> value]} {
        # first entry of the first cell_rise table: smallest slew and load
        if {[dict get $cells $cell rise] eq ""} {
          dict set cells $cell rise $value
        }
        set table ""
      }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
    if {$cell ne "" && $depth <= $cell_depth} {
      set cell ""
    }
  }
  close $handle
  return $cells
}

proc pins_of {record direction} {
  set names {}
  dict for {name pin} [dict get $record pins] {
    if {[dict get $pin direction] eq $direction} {
      lappend names $name
    }
  }
  return $names
}

proc output_functions {record} {
  set functions {}
  foreach name [pins_of $record output] {
    lappend functions [dict get $record pins $name function]
  }
  return $functions
}

# Returns the reason a cell is barred, or an empty string.
proc removal_reason {name record} {
  set inputs [pins_of $record input]
  set outputs [pins_of $record output]
  set functions [output_functions $record]
  set attributes [dict get $record attributes]

  # three-state drivers
  dict for {pin_name pin} [dict get $record pins] {
    if {[dict get $pin three_state]} {
      return "three-state output on $pin_name"
    }
  }

  # latches that are not integrated clock gates
  if {"latch" in [dict get $record groups] && ![dict exists $attributes clock_gating_integrated_cell]} {
    return "standalone latch"
  }

  if {[llength $outputs] != 1} {
    return ""
  }
  set function [string map {" " ""} [lindex $functions 0]]

  # four-input and, or and their inversions
  if {[llength $inputs] == 4} {
    set operators [regsub -all {[A-Za-z0-9_()!]} $function ""]
    if {$operators eq "***" || $operators eq "+++"} {
      return "four-input gate $function"
    }
  }

  # four-input mux: four data inputs under two selects
  set selects {}
  foreach pin $inputs {
    if {[regexp "!$pin\\M" $function] && [regexp "(^|\[^!A-Za-z0-9_\])$pin\\M" $function]} {
      lappend selects $pin
    }
  }
  if {[llength $selects] == 2 && [llength $inputs] - [llength $selects] == 4} {
    return "four-input mux"
  }

  # buffers and inverters at 16x drive
  set kind ""
  if {[llength $inputs] == 1} {
    set pin [lindex $inputs 0]
    if {$function eq $pin} {
      set kind buffer
    } elseif {$function eq "!$pin" || $function eq "!($pin)"} {
      set kind inverter
    }
  }
  if {$kind ne "" && [regexp {_16$} $name]} {
    return "$kind at 16x drive"
  }
  return ""
}

proc is_delay_cell {name record} {
  set inputs [pins_of $record input]
  set functions [output_functions $record]
  if {[llength $inputs] != 1 || [llength $functions] != 1} {
    return 0
  }
  if {[string map {" " ""} [lindex $functions 0]] ne [lindex $inputs 0]} {
    return 0
  }
  set footprint ""
  if {[dict exists $record attributes cell_footprint]} {
    set footprint [dict get $record attributes cell_footprint]
  }
  return [expr {[string match dly* $footprint] || [string match *dly* $name]}]
}

# inputs
if {[llength $argv] < 1} {
  usage_error "usage: make_cell_list.tcl OUTPUT_DIR \[LIBERTY ...\]"
}
set output_dir [lindex $argv 0]
set libraries [lrange $argv 1 end]
if {[llength $libraries] == 0} {
  if {![info exists env(PDK_ROOT)]} {
    usage_error "PDK_ROOT is not set"
  }
  set libraries [lsort [glob -nocomplain $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/*.lib]]
}
if {[llength $libraries] == 0} {
  usage_error "no Liberty files found"
}

# rules, applied to every corner
set all_cells {}
set removed [dict create]
foreach library $libraries {
  set cells [read_cells $library]
  if {[dict size $cells] == 0} {
    usage_error "no cells in $library"
  }
  set delay_cells [dict create]
  dict for {name record} $cells {
    if {$name ni $all_cells} {
      lappend all_cells $name
    }
    set reason [removal_reason $name $record]
    if {$reason ne ""} {
      dict set removed $name $reason
    } elseif {[is_delay_cell $name $record]} {
      dict set delay_cells $name [dict get $record rise]
    }
  }

  # delay cells: only the longest stays
  set longest ""
  dict for {name delay} $delay_cells {
    if {$longest eq "" || $delay > [dict get $delay_cells $longest]} {
      set longest $name
    }
  }
  dict for {name delay} $delay_cells {
    if {$name ne $longest} {
      dict set removed $name "delay cell shorter than $longest ($delay ns)"
    }
  }
}

# outputs
file mkdir $output_dir
set allowed {}
foreach name [lsort $all_cells] {
  if {![dict exists $removed $name]} {
    lappend allowed $name
  }
}
set handle [open [file join $output_dir allowed.txt] w]
puts $handle [join $allowed \n]
close $handle

set handle [open [file join $output_dir dont_use.txt] w]
puts $handle [join [lsort [dict keys $removed]] \n]
close $handle

set handle [open [file join $output_dir removed.txt] w]
foreach name [lsort [dict keys $removed]] {
  puts $handle [format "%-24s %s" $name [dict get $removed $name]]
}
close $handle

puts "cell list: [llength $allowed] allowed, [dict size $removed] removed, from [llength $libraries] Liberty files"
