source $flow_dir/lib/scan.tcl

# outline
set core_width [expr {$core_sites * 0.48}]
set core_height [expr {$core_rows * 3.78}]
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set die_width [expr {$core_right + $core_margin_x}]
set die_height [expr {$core_top + $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $flow_dir/lib/tracks.tcl

# instruction memories
# The first half of the channels takes the west column turned R90 and the rest
# the east column turned R270, so that every macro's pins face the logic in the
# middle.
set imems [instances_of $imem_master]
set channels [llength $imems]
if {$channels < 2 || $channels > 4} {
  error "expected 2 to 4 instruction memories, found $channels"
}
set west_count [expr {($channels + 1) / 2}]
set imem_width [expr {[[[lindex $imems 0] getMaster] getHeight] / 1000.0}]
set imem_height [expr {[[[lindex $imems 0] getMaster] getWidth] / 1000.0}]
set east_column [expr {$core_right - $imem_width}]
foreach inst $imems {
  set index [lsearch $imems $inst]
  if {$index < $west_count} {
    set x $core_left
    set row $index
    set orientation R90
  } else {
    set x $east_column
    set row [expr {$index - $west_count}]
    set orientation R270
  }
  set y [expr {$core_bottom + $row * ($imem_height + $imem_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}
set column_top [expr {$core_bottom + $west_count * $imem_height + ($west_count - 1) * $imem_gap}]

# frame buffer on the north edge, pins facing south
set fbuf [lindex [instances_of $fbuf_master] 0]
set fbuf_width [expr {[[$fbuf getMaster] getWidth] / 1000.0}]
set fbuf_height [expr {[[$fbuf getMaster] getHeight] / 1000.0}]
set fbuf_left [expr {floor(($core_right - $fbuf_width) / 0.48) * 0.48}]
set fbuf_bottom [expr {floor(($core_top - $fbuf_height) / 0.005) * 0.005}]
place_macro -macro_name [$fbuf getName] -location [list $fbuf_left $fbuf_bottom] -orientation R0 -exact

# keep-outs
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# pins
proc port_names {patterns} {
  return [lmap port [get_ports $patterns] {get_full_name $port}]
}
set north [port_names {clk rst_n ring_clk ring_rst_n scan_en scan_mode part_id* start_i* tbase_i*
  res_* pos_* irq_o*}]
set_io_pin_constraint -pin_names $north -region top:20-[expr {$fbuf_left - 20}]

# Each ring and scan input on the west edge faces its output on the east edge,
# so that the hops between neighbouring partitions run straight across the
# channels. They sit at the top of the height that both edges have free, below
# the frame buffer, to keep the top's legs down the side bands short.
set ring_pitch 1.26
set ring_y [expr {floor(($fbuf_bottom - $macro_halo_y) / 0.42) * 0.42}]
foreach input [lsort -dictionary [port_names {ring_in_* scan_in*}]] {
  set output [string map {ring_in_ ring_out_ scan_in scan_out} $input]
  place_pin -pin_name $input -layer $pin_layer_horizontal -location [list 0 $ring_y] -force_to_die_boundary
  place_pin -pin_name $output -layer $pin_layer_horizontal -location [list $die_width $ring_y] -force_to_die_boundary
  set ring_y [expr {$ring_y - $ring_pitch}]
}
if {$ring_y < $column_top + $macro_halo_y} {
  error "ring pins reach below the west column's keep-out"
}

# encoder pins under their channels, west to east
set south_left [expr {$core_left + $imem_width + $macro_halo_x}]
set south_right [expr {$east_column - $macro_halo_x}]
set south_step [expr {($south_right - $south_left) / double($channels)}]
for {set channel 0} {$channel < $channels} {incr channel} {
  set left [expr {$south_left + $channel * $south_step}]
  set pins [port_names [list enc_clk_o\[$channel\] enc_en_o\[$channel\] enc_data_o\[$channel\] enc_data_i\[$channel\]]]
  set_io_pin_constraint -pin_names $pins -region bottom:$left-[expr {$left + $south_step - 10}]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 1.0

# scan flops, before the grid
swap_scan_flops scan_en
