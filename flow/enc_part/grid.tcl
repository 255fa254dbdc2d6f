# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells: Metal1 rails under TopMetal1 straps, which are the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# instruction memories
# Turned upright, their Metal4 supply pins run east to west, so the vertical
# TopMetal1 straps cross them and are joined through via stacks.
define_pdn_grid -name imem -macro -cells $imem_master -grid_over_boundary \
  -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid imem -layers {Metal4 TopMetal1}

# frame buffer: its upright Metal4 pins are crossed by Metal5 straps
define_pdn_grid -name fbuf -macro -cells $fbuf_master -grid_over_boundary \
  -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid fbuf -layer Metal5 -width $fbuf_strap_width -pitch $fbuf_strap_pitch -offset 5.0
add_pdn_connect -grid fbuf -layers {Metal4 Metal5}
add_pdn_connect -grid fbuf -layers {Metal5 TopMetal1}

pdngen
