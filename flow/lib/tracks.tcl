# Tracks follow the cells' pin grid, 0.48 um across and 0.42 um up, on every thin
# metal; the LEF pitches put the vertical layers off it. The thick metals keep
# their LEF pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
foreach layer {TopMetal1 TopMetal2} {
  set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / 1000.0}]
  make_tracks $layer -x_offset [expr {$pitch / 2.0}] -x_pitch $pitch -y_offset [expr {$pitch / 2.0}] -y_pitch $pitch
}
