# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc on_grid {value} {
  return [expr {round($value / 0.01) * 0.01}]
}

# channels, from the partitions' places
set partitions [instances_of $partition_master]
set block [ord::get_db_block]
set core_left [expr {[[$block getCoreArea] xMin] / 1000.0}]
set first [[lindex $partitions 0] getBBox]
set second [[lindex $partitions 1] getBBox]
set partition_pitch [expr {([$second xMin] - [$first xMin]) / 1000.0}]
set west_channel [expr {($core_left + [$first xMin] / 1000.0 - $grid_halo) / 2.0}]
set first_channel [expr {([$first xMax] + [$second xMin]) / 2000.0}]

# strip and channels: Metal1 rails, TopMetal1 straps, TopMetal2 straps as the pins
# The TopMetal1 pitch divides the partition pitch, so that every channel falls
# midway between two strip straps and takes a VDD and VSS pair of its own, which
# joins the TopMetal2 straps without passing through a partition's pins. The
# TopMetal2 straps stay at most 5 um wide, so the wide-line spacing rule of
# TopMetal2 never applies between them. They run out to the die's west and
# east edges, where the MCU's grid meets them on the same layer, since no
# layer lies above TopMetal2.
set tm1_pitch [expr {round(100.0 * $partition_pitch / $tm1_straps_per_partition) / 100.0}]
set tm1_first [expr {$first_channel - 0.75 * $tm1_pitch}]
set tm1_first [expr {$tm1_first - floor(($tm1_first - $core_left) / $tm1_pitch) * $tm1_pitch}]
set pair_width [expr {2 * $tm1_strap_width + $tm1_pair_spacing}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_pitch \
  -offset [on_grid [expr {$tm1_first - $core_left}]]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -spacing $tm1_pair_spacing \
  -pitch $partition_pitch -offset [on_grid [expr {$west_channel - $core_left - ($pair_width - $tm1_strap_width) / 2.0}]]
set core_bottom [expr {[[$block getCoreArea] yMin] / 1000.0}]
set core_top [expr {[[$block getCoreArea] yMax] / 1000.0}]
set strip_bottom [expr {[$first yMax] / 1000.0 + $north_channel}]
set tm2_sets [expr {int(floor(($strip_bottom - $core_bottom - $tm2_strap_offset) / $tm2_strap_pitch))}]
set tm2_strip_offset [expr {$tm2_strap_offset + $tm2_sets * $tm2_strap_pitch}]
set tm2_strip_sets [expr {int(floor(($core_top - $core_bottom - $tm2_strip_offset - $tm2_strip_pitch / 2.0 - $tm2_strap_width) / $tm2_strip_pitch)) + 1}]
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch -offset $tm2_strap_offset \
  -number_of_straps $tm2_sets -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strip_pitch -offset $tm2_strip_offset \
  -number_of_straps $tm2_strip_sets -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_pg_pins \
  -halo [list $grid_halo $grid_halo]
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
