# Each clock gate is moved to the middle of the registers it drives, so that the
# tree below it starts among them.
proc place_clock_gates {} {
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set sink [$iterm getInst]
        if {$sink eq $inst} {
          continue
        }
        lassign [inst_centre $sink] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count == 0} {
      continue
    }
    set x [expr {$xs / $count}]
    set y [expr {$ys / $count}]
    place_inst -name [$inst getName] -location [list $x $y]
    puts "clock: [$inst getName] moved to the middle of its $count registers ([format %.1f $x], [format %.1f $y])"
    incr moved
  }
  return $moved
}

# A clock of ten sinks or fewer may be left without a tree: give it a buffer.
proc buffer_small_clocks {clocks buffer} {
  foreach clock $clocks {
    set net [[[ord::get_db_block] findBTerm $clock] getNet]
    set sinks [expr {[llength [$net getITerms]]}]
    if {$sinks <= 10} {
      insert_buffer -net [$net getName] -buffer_cell $buffer \
        -buffer_name ${clock}_root -net_name ${clock}_buffered
      puts "clock: $clock has $sinks sinks and gets a root buffer"
    }
  }
}

# share of consecutive scan flops whose clock pins sit on one net
proc report_scan_leaves {order_file} {
  set handle [open $order_file]
  gets $handle
  set block [ord::get_db_block]
  set flops [dict create]
  foreach inst [scan_flops] {
    dict set flops [string map {\\ {}} [$inst getName]] $inst
  }
  set pairs 0
  set shared 0
  set previous ""
  set previous_chain ""
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain clock position name
    set inst [dict get $flops $name]
    set leaf [[$inst findITerm CLK] getNet]
    if {$chain eq $previous_chain} {
      incr pairs
      if {$leaf eq $previous} {
        incr shared
      }
    }
    set previous $leaf
    set previous_chain $chain
  }
  close $handle
  puts [format "scan: %d of %d neighbouring scan flops share a clock leaf (%.1f%%)" $shared $pairs [expr {100.0 * $shared / max($pairs, 1)}]]
}
