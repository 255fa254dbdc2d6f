read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Every cell is placed in the strip, and the band under the partitions is
# left to the port buffers. Left free, the placer puts the time base's input
# registers by their ports under the middle channel, and their outputs then
# climb the channel before they reach each partition's north edge. A blockage
# holds the placer out of everything below the strip, because a group would
# leave out the buffers that the placer adds itself: those stayed piled up
# (overflow 0.19, GPL-1010) and were moved up to 440 um into legal rows.
set block [ord::get_db_block]
set strip_bottom 0
foreach inst [instances_of $partition_master] {
  set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
}
set strip_bottom [expr {$strip_bottom + round(($north_channel + $partition_halo) * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set below_strip [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] $strip_bottom]

# global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# The strip is legalized and improved while the blockage still stands. Lifted
# before improve_placement, it let seven time-base input registers move 1450 um
# down to their ports at the south edge, and the leaf that clocked them ran down
# the middle channel and arrived 0.33 ns after the strip's other registers.
detailed_placement
improve_placement
odb::dbBlockage_destroy $below_strip

# ports and electrical limits
keep_port_buffers
buffer_ports
repair_limits -slew_margin 30 -cap_margin 20

# legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing place
