read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every cell is placed in the strip, and the band under the partitions is
# left to the port buffers. Left free, the placer puts the time base's input
# registers by their ports under the middle channel, and their outputs then
# climb the channel before they reach each partition's north edge.
set block [ord::get_db_block]
set strip_bottom 0
foreach inst [instances_of $partition_master] {
  set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
}
set strip_bottom [expr {$strip_bottom + round(($channel_width + $partition_halo) * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set strip [odb::dbRegion_create $block strip]
odb::dbBox_create $strip [$core xMin] $strip_bottom [$core xMax] [$core yMax]
set strip_group [odb::dbGroup_create $strip strip]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    $strip_group addInst $inst
  }
}

# global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement
odb::dbGroup_destroy $strip_group
odb::dbRegion_destroy $strip

# ports and electrical limits
keep_port_buffers
buffer_ports
repair_limits -slew_margin 30 -cap_margin 20

# legal placement
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing place
