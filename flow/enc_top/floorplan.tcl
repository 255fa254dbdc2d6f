source $flow_dir/lib/scan.tcl
source $flow_dir/enc_top/outline.tcl

# pins from the pin order
source $flow_dir/lib/pin_order.tcl
set pin_order [read_pin_order $flow_dir/enc_top/pin_order.tsv]
set ports [lmap port [get_ports *] {get_full_name $port}]
set listed [lmap row $pin_order {lindex $row 0}]
set unlisted [lmap port $ports {if {$port in $listed} continue; set port}]
if {[llength $unlisted] > 0} {
  error "pin_order.tsv lacks [llength $unlisted] ports of $design: [join [lsort -dictionary $unlisted] {, }]"
}
set unknown [lmap port $listed {if {$port in $ports} continue; set port}]
if {[llength $unknown] > 0} {
  error "pin_order.tsv names [llength $unknown] ports that $design does not have: [join [lsort -dictionary $unknown] {, }]"
}
foreach row $pin_order {
  lassign $row port edge order layer offset
  switch -- $edge {
    north { set location [list $offset $die_height] }
    south { set location [list $offset 0] }
    west { set location [list 0 $offset] }
    east { set location [list $die_width $offset] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# scan flops, before the grid
swap_scan_flops scan_en
