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

# skew with the partitions' insertion delay, as their timing views give it
proc report_partition_clocks {} {
  report_clock_skew -include_internal_latency

}

# registers that take an SRAM's read data, through at most two cells
proc sram_capture_clocks {inst} {
  set front {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  set pins {}
  for {set depth 0} {$depth < 3 && [llength $pins] == 0} {incr depth} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set cell [$load getInst]
        set master [[$cell getMaster] getName]
        if {[string match sg13g2_sdf* $master]} {
          lappend pins [string map {\\ {}} [$cell getName]]/CLK
        } elseif {![[$cell getMaster] isBlock]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set front [lsort -unique $next]
  }
  return [lsort -unique $pins]
}

proc pin_arrival {name} {
  return [rise_arrival $name]
}

# An SRAM clock pin must not arrive later than the registers that capture its
# read data. One that does is moved one level up its tree, where the driver has
# room for another load, and the comparison is printed for every macro.
proc check_sram_clocks {masters fanout_limit} {
  set late 0
  foreach master $masters {
    foreach inst [instances_of $master] {
      set name [string map {\\ {}} [$inst getName]]
      set captures [lmap pin [sram_capture_clocks $inst] {pin_arrival $pin}]
      if {[llength $captures] == 0} {
        continue
      }
      set earliest [tcl::mathfunc::min {*}$captures]
      foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          continue
        }
        set arrival [pin_arrival $name/$pin]
        if {$arrival > $earliest} {
          set leaf [$iterm getNet]
          set parent ""
          foreach driver [$leaf getITerms] {
            if {[$driver isOutputSignal]} {
              set parent [[[$driver getInst] findITerm A] getNet]
            }
          }
          if {$parent ne "" && [llength [$parent getITerms]] <= $fanout_limit} {
            $iterm disconnect
            $iterm connect $parent
            estimate_parasitics -placement
            set moved [pin_arrival $name/$pin]
            puts [format "clock: %s/%s moved up its tree, %.3f to %.3f ns" $name $pin $arrival $moved]
            set arrival $moved
          }
        }
        set ok [expr {$arrival <= $earliest}]
        if {!$ok} {
          incr late
        }
        puts [format "clock: %s/%s at %.3f ns, its %d capture registers from %.3f ns%s" $name $pin \
          $arrival [llength $captures] $earliest [expr {$ok ? "" : ", later"}]]
      }
    }
  }
  return $late
}

# Registers, clock gates and the tree's buffers are fixed once the tree is
# built, because later repairs move a register towards a far port and leave its
# leaf net hundreds of microns long.
proc fix_clock_sinks {} {
  set fixed 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(s?df|s?lgcp)} $master] || [string match clkbuf_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      incr fixed
    }
  }
  puts "clock: $fixed registers, clock gates and clock buffers fixed in place"
}
