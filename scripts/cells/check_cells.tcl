#!/usr/bin/env tclsh
# usage: check_cells.tcl ALLOWED_LIST [-allow PATTERN ...] NETLIST.v|LAYOUT.def ...

set keywords {
  module endmodule input output inout wire reg logic tri wand wor supply0 supply1
  assign parameter localparam defparam genvar generate endgenerate timescale specify
  endspecify initial always function endfunction task endtask
}

proc read_text {path} {
  if {[catch {open $path} handle]} {
    return -code error "cannot open $path"
  }
  set text [read $handle]
  close $handle
  return $text
}

# verilog: returns a dict of master name to instance count
proc verilog_masters {path} {
  global keywords
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text " " text
  regsub -all {//[^\n]*} $text " " text
  regsub -all {\(\*.*?\*\)} $text " " text
  regsub -all {\mendmodule\M} $text "endmodule;" text

  set modules {}
  set counts [dict create]
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {$statement eq ""} {
      continue
    }
    if {![regexp {^([A-Za-z_\\][^\s(#]*)\s*(#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\[[^]]*\])?\s*\(} $statement -> master - instance]} {
      if {[regexp {^module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $statement -> name]} {
        lappend modules $name
      }
      continue
    }
    if {$master eq "module"} {
      lappend modules $instance
      continue
    }
    if {$master in $keywords} {
      continue
    }
    dict incr counts $master
  }
  if {[llength $modules] == 0} {
    return -code error "no module in $path"
  }

  # instances of modules defined in the same file are hierarchy, not cells
  foreach name $modules {
    dict unset counts $name
  }
  return $counts
}

# def: returns a dict of master name to instance count
proc def_masters {path} {
  if {[catch {open $path} handle]} {
    return -code error "cannot open $path"
  }
  set counts [dict create]
  set declared -1
  set found 0
  set inside 0
  while {[gets $handle line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
      dict incr counts $master
      incr found
    }
  }
  close $handle
  if {$declared < 0} {
    return -code error "no COMPONENTS section in $path"
  }
  if {$found != $declared} {
    return -code error "$path declares $declared components but $found were read"
  }
  return $counts
}

# arguments
if {[llength $argv] < 2} {
  puts stderr "usage: check_cells.tcl ALLOWED_LIST \[-allow PATTERN ...\] FILE ..."
  exit 2
}
set list_path [lindex $argv 0]
set patterns {RM_IHPSG13_*}
set inputs {}
for {set index 1} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  if {$word eq "-allow"} {
    incr index
    lappend patterns [lindex $argv $index]
  } else {
    lappend inputs $word
  }
}
if {[catch {read_text $list_path} list_text]} {
  puts "FAIL cell list: $list_text"
  exit 2
}
set allowed [dict create]
foreach name [split $list_text \n] {
  set name [string trim $name]
  if {$name ne ""} {
    dict set allowed $name 1
  }
}
if {[dict size $allowed] == 0} {
  puts "FAIL cell list: $list_path is empty"
  exit 2
}
if {[llength $inputs] == 0} {
  puts "FAIL cell list: no netlist or layout given"
  exit 2
}

# each input
set status 0
foreach path $inputs {
  if {[string match *.def $path] || [string match *.def.gz $path]} {
    set failed [catch {def_masters $path} counts]
  } else {
    set failed [catch {verilog_masters $path} counts]
  }
  if {$failed} {
    puts "FAIL $path: $counts"
    set status 2
    continue
  }
  set total 0
  set misses {}
  set missed 0
  dict for {master count} $counts {
    incr total $count
    if {[dict exists $allowed $master]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $master]} {
        set matched 1
      }
    }
    if {!$matched} {
      lappend misses "$master ($count)"
      incr missed $count
    }
  }
  if {$total == 0} {
    puts "FAIL $path: no cell instances found"
    set status 2
  } elseif {$missed > 0} {
    puts "FAIL $path: $missed of $total instances off the list: [join [lsort $misses] {, }]"
    if {$status == 0} {
      set status 1
    }
  } else {
    puts "PASS $path: $total instances of [dict size $counts] masters, all on the list"
  }
}
exit $status
