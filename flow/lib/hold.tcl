# The nets from the instruction SRAMs' address pins back through the last
# levels of logic (the next-address mux) are held while hold is repaired, so
# that delay goes on the short legs ahead of the mux and never on the branch
# path after it.
proc address_mux_nets {master pin_pattern levels} {
  set nets {}
  foreach inst [instances_of $master] {
    foreach iterm [$inst getITerms] {
      if {![string match $pin_pattern [[$iterm getMTerm] getName]]} {
        continue
      }
      set front [list [$iterm getNet]]
      set depth 0
      while {[llength $front] > 0 && $depth < $levels} {
        set next {}
        foreach net $front {
          if {[register_driven $net]} {
            continue
          }
          lappend nets $net
          foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
              continue
            }
            set cell [$driver getInst]
            set function [[$cell getMaster] getName]
            set logic [expr {![regexp {^sg13g2_(buf|inv)_} $function]}]
            foreach input [$cell getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
                lappend next [$input getNet]
              }
            }
            if {$logic} {
              set logic_seen 1
            }
          }
        }
        # buffers and inverters do not count as a level
        set front [lsort -unique $next]
        if {[info exists logic_seen]} {
          incr depth
          unset logic_seen
        }
      }
    }
  }
  return [lsort -unique $nets]
}

# A leg that starts at a register holds no logic of the branch path, so it
# stays free for hold delay.
proc register_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The mux's nets and the cells that drive them are held: holding the nets
# alone kept new buffers out, but hold repair still turned a buffer at an
# A_ADDR pin into a delay cell.
proc hold_address_mux {} {
  global imem_master
  set held {}
  if {![info exists imem_master]} {
    return $held
  }
  foreach net [address_mux_nets $imem_master A_ADDR* 2] {
    lappend held $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend held [$iterm getInst]
      }
    }
  }
  set held [lsort -unique $held]
  foreach object $held {
    $object setDoNotTouch 1
  }
  puts "hold: [llength $held] nets and cells of the next-address mux are held"
  return $held
}

proc release_address_mux {held} {
  foreach object $held {
    $object setDoNotTouch 0
  }
}

proc repair_hold_both_modes {} {
  global hold_margin sram_hold_margin
  set held [hold_address_mux]
  foreach mode {func shift} {
    read_constraints $mode
    if {[llength [sram_clock_pins]] > 0} {
      set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] [sram_clock_pins]
    }
    estimate_parasitics $::parasitics_source
    # In shift mode every func path looks slow enough to give up, so no cell
    # is made smaller there.
    set sizing [expr {$mode eq "shift" ? "-skip_size_down" : ""}]
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2 -warn_on_max_buffer_count {*}$sizing
  }
  release_address_mux $held
  read_constraints func
  if {[llength [sram_clock_pins]] > 0} {
    unset_clock_uncertainty -hold [sram_clock_pins]
  }
}

# hold cells against the limit of 2% of cell area
proc report_hold_cells {} {
  set hold_area 0.0
  set cell_area 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr count
    }
  }
  puts [format "hold: %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" $count $hold_area \
    [expr {100.0 * $hold_area / $cell_area}] $cell_area]
}

# Setup is repaired in shift mode after func, since scan_mode takes the reset
# past its synchronizer there and the reset's 8 ns bound then spans the whole
# tree. The shift pass only touches failing paths and never sizes a cell down,
# because its long period would otherwise give back the func mode's slack.
proc repair_setup_both_modes {} {
  global setup_margin
  read_constraints func
  estimate_parasitics $::parasitics_source
  repair_timing -setup -setup_margin $setup_margin
  read_constraints shift
  estimate_parasitics $::parasitics_source
  repair_failing_setup $setup_margin
  read_constraints func
}
