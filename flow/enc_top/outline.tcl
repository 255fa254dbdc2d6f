# outline
set partitions [instances_of $partition_master]
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}
set partition_width [expr {[[[lindex $partitions 0] getMaster] getWidth] / 1000.0}]
set partition_height [expr {[[[lindex $partitions 0] getMaster] getHeight] / 1000.0}]
set die_width [expr {4 * $partition_width + 3 * $channel_width + 2 * $side_margin}]
# Sizes already on the grid stay there: the quotient is rounded first, since
# 1,564.92 / 3.78 gives 414.00000000000006 in floating point.
set die_width [expr {ceil(round($die_width / 0.48 * 1e6) / 1e6) * 0.48}]
set core_left [expr {ceil($core_margin / 0.48) * 0.48}]
set core_bottom [expr {ceil($core_margin / 3.78) * 3.78}]
set strip_bottom [expr {$south_margin + $partition_height + $north_channel}]
set strip_first_row [expr {$core_bottom + ceil(round(($strip_bottom - $core_bottom) / 3.78 * 1e6) / 1e6) * 3.78}]
set die_height [expr {$strip_first_row + $strip_rows * 3.78 + $core_bottom}]
set core_right [expr {$die_width - $core_left}]
set core_top [expr {$die_height - $core_bottom}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $flow_dir/lib/tracks.tcl

# partitions, west to east
set partition_left [expr {($die_width - 4 * $partition_width - 3 * $channel_width) / 2.0}]
set partition_left [expr {floor($partition_left / 0.48) * 0.48}]
foreach inst $partitions {
  place_macro -macro_name [$inst getName] -location [list $partition_left $south_margin] -orientation R0 -exact
  set partition_left [expr {$partition_left + $partition_width + $channel_width}]
}

# keep-outs
# The channels beside and above the partitions stay plain, so only the strip and
# the band under the partitions, which holds the encoder port buffers, keep rows.
# Rows are removed here rather than by cut_rows, which also took the band's
# rows under each partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set plain [list [list 0 [expr {$south_margin - $partition_halo}] $die_width $strip_bottom]]
foreach box $plain {
  lassign $box x1 y1 x2 y2
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds yMax] > round($y1 * $dbu) && [$bounds yMin] < round($y2 * $dbu)} {
      odb::dbRow_destroy $row
    }
  }
}
