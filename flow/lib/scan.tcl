# Flops are swapped for their scan twins by database edits, because the kit's
# scan_replace crashes once the power grid is built. Each twin keeps the name and
# nets of the flop it replaces.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc swap_scan_flops {enable_port} {
  global scan_twins
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master_name]} {
      continue
    }
    set twin [$db findMaster [dict get $scan_twins $master_name]]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net

    # unstitched chains: each flop shifts its own output until stitching
    set output_net [[$scan_inst findITerm Q] getNet]
    if {$output_net eq "NULL"} {
      set output_net [odb::dbNet_create $block ${name}_scan_q]
      [$scan_inst findITerm Q] connect $output_net
    }
    [$scan_inst findITerm SCD] connect $output_net
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# clock source of a flop: the port behind its clock net, through buffers, inverters and gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach pin {A CLK} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Orders flops west to east in columns (east to west where the chain's end lies
# west), serpentine, with the flops of one clock net kept together inside a
# column, so that neighbours in a chain share a leaf.
proc chain_order {flops column_width} {
  set eastward [expr {![info exists ::scan_eastward] || $::scan_eastward}]
  set columns [dict create]
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    dict lappend columns [expr {int(floor($x / $column_width))}] [list $inst $y [[$inst findITerm CLK] getNet]]
  }
  set order {}
  set upward 1
  set column_order [expr {$eastward ? "-increasing" : "-decreasing"}]
  foreach column [lsort -integer $column_order [dict keys $columns]] {
    set leaves [dict create]
    foreach entry [dict get $columns $column] {
      dict lappend leaves [lindex $entry 2] $entry
    }
    set groups {}
    dict for {leaf entries} $leaves {
      set sum 0.0
      foreach entry $entries {
        set sum [expr {$sum + [lindex $entry 1]}]
      }
      lappend groups [list [expr {$sum / [llength $entries]}] $entries]
    }
    set direction [expr {$upward ? "-increasing" : "-decreasing"}]
    foreach group [lsort -real $direction -index 0 $groups] {
      foreach entry [lsort -real $direction -index 1 [lindex $group 1]] {
        lappend order [lindex $entry 0]
      }
    }
    set upward [expr {!$upward}]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, whose output would then
# reach scan_out straight from an asynchronous capture.
proc safe_chain_end {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < $last} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return $order
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Joins a chain's last flop to scan_out: the port's output buffer, if any, is
# fed from the flop and the tie cell that held it is removed.
proc connect_chain_end {port_name net} {
  set block [ord::get_db_block]
  set port [port_net $port_name]
  set driver ""
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set flop [$iterm getInst]
      }
    }
    [$flop findITerm Q] disconnect
    [$flop findITerm Q] connect $port
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $port
    }
    odb::dbNet_destroy $net
    return
  }
  set input [$driver findITerm A]
  set old [$input getNet]
  $input disconnect
  $input connect $net
  if {$old ne "NULL"} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old getITerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
}

# stitches a chain from a start net and returns the net of its last flop's output
proc stitch_chain {start order} {
  set previous $start
  foreach flop $order {
    set scan_input [$flop findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [output_net $flop Q]
  }
  return $previous
}

# the partition's chain runs from its own scan_in port to its own scan_out port
proc stitch_between_ports {chain order} {
  set last [stitch_chain [port_net "scan_in\[$chain\]"] $order]
  connect_chain_end "scan_out\[$chain\]" $last
}

# the top's chain runs from its scan_in port into the first partition's chain
proc stitch_into_partition {chain order} {
  set sink [chain_sink $chain]
  set start [$sink getNet]
  $sink disconnect
  $sink connect [stitch_chain $start $order]
}

# Splits the clk flops into bands from south to north, one chain each, and
# puts every ring_clk flop on the last chain. Chains are then stitched west to
# east and their order written for the scan shift simulation.
proc stitch_scan_chains {chains column_width order_file {stitch stitch_between_ports}} {
  set on_clk {}
  set on_ring {}
  foreach flop [scan_flops] {
    switch -- [clock_source [[$flop findITerm CLK] getNet]] {
      clk { lappend on_clk [list $flop [lindex [inst_centre $flop] 1]] }
      ring_clk { lappend on_ring $flop }
      default { error "scan: no clock port behind [$flop getName]" }
    }
  }
  set clk_chains [expr {$chains - 1}]
  set on_clk [lmap entry [lsort -real -index 1 $on_clk] {lindex $entry 0}]
  set per_chain [expr {int(ceil([llength $on_clk] / double($clk_chains)))}]
  set orders {}
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set band [lrange $on_clk [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend orders [safe_chain_end [chain_order $band $column_width]]
  }
  lappend orders [safe_chain_end [chain_order $on_ring $column_width]]

  # chains by the height of their scan_in pin, so that the southern band takes the lowest pin
  set block [ord::get_db_block]
  set pins {}
  for {set chain 0} {$chain < $clk_chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend pins [list $chain [$box yMin]]
  }
  set pin_order [lmap entry [lsort -integer -index 1 $pins] {lindex $entry 0}]

  set handle [open $order_file w]
  puts $handle "chain\tclock\tposition\tinstance"
  for {set band 0} {$band < $chains} {incr band} {
    set chain [expr {$band < $clk_chains ? [lindex $pin_order $band] : $clk_chains}]
    set clock [expr {$chain < $clk_chains ? "clk" : "ring_clk"}]
    set order [lindex $orders $band]
    $stitch $chain $order
    set position 0
    foreach flop $order {
      puts $handle "$chain\t$clock\t$position\t[string map {\\ {}} [$flop getName]]"
      incr position
    }
    puts "scan: chain $chain on $clock, [llength $order] flops, ends at [[lindex $order end] getName]"
  }
  close $handle
}

proc read_chain_order {order_file} {
  set flops [dict create]
  foreach inst [scan_flops] {
    dict set flops [string map {\\ {}} [$inst getName]] $inst
  }
  set chains [dict create]
  set handle [open $order_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] chain clock position name
    dict lappend chains $chain [dict get $flops $name]
  }
  close $handle
  return $chains
}

# The pin that takes a chain's end: in a partition the input of scan_out's port
# buffer, at the top the scan_in pin of the first partition.
proc chain_sink {chain} {
  if {[info exists ::scan_sink_instance]} {
    set inst [[ord::get_db_block] findInst $::scan_sink_instance]
    return [$inst findITerm "scan_in\[$chain\]"]
  }
  set port [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  error "scan: scan_out\[$chain\] has no port buffer"
}

# After the tree is built, each chain is ordered again over the same flops, now
# grouped by their leaf nets, and keeps its start and end.
proc restitch_scan_chains {order_file column_width} {
  set chains [read_chain_order $order_file]
  set handle [open $order_file w]
  puts $handle "chain\tclock\tposition\tinstance"
  dict for {chain flops} $chains {
    set start [[[lindex $flops 0] findITerm SCD] getNet]
    set sink [chain_sink $chain]
    set order [safe_chain_end [chain_order $flops $column_width]]
    set last [stitch_chain $start $order]
    $sink disconnect
    $sink connect $last
    set clock [clock_source [[[lindex $order 0] findITerm CLK] getNet]]
    set position 0
    foreach flop $order {
      puts $handle "$chain\t$clock\t$position\t[string map {\\ {}} [$flop getName]]"
      incr position
    }
  }
  close $handle
}
