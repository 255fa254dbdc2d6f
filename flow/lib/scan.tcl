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
