# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strip and channels: Metal1 rails, TopMetal1 straps, TopMetal2 straps as the pins
# The TopMetal2 straps stay at most 5 um wide, so the wide-line spacing rule of
# TopMetal2 never applies between them.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch -offset $tm1_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $tm2_strap_pitch -offset $tm2_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partition -macro -cells $partition_master -grid_over_pg_pins \
  -halo [list $partition_halo $partition_halo]
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen
