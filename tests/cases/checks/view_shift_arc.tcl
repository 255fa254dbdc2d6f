# usage: tclsh view_shift_arc.tcl VIEW COPY PIN SHIFT, for a copy with the pin's output delays SHIFT ns later
lassign $argv source copy pin shift

set handle [open $source]
set lines [split [read $handle] \n]
close $handle

set inside 0
set table 0
set shifted 0
set out {}
foreach line $lines {
  if {[regexp {^\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)} $line -> kind name]} {
    set inside [expr {$kind eq "pin" && $name eq $pin}]
  }
  if {$inside && [regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
    set table 1
  } elseif {$table && [regexp {^\s*\}} $line]} {
    set table 0
  } elseif {$table && [string match {*"*} $line]} {
    regsub -all -- {-?[0-9]+\.[0-9]+} $line "\[format %.5f \[expr {&+$shift}\]\]" command
    set line [subst -nobackslashes -novariables $command]
    incr shifted
  }
  lappend out $line
}
if {$shifted == 0} {
  puts stderr "no delay table of pin $pin in $source"
  exit 1
}

set handle [open $copy w]
puts -nonewline $handle [join $out \n]
close $handle
puts "$copy: $shifted rows of $pin later by $shift ns"
