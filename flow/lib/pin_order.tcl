set pin_order_columns {port edge order layer offset_um}

# rows of a pin order file as {port edge order layer offset}, checked for form
proc read_pin_order {path} {
  global pin_order_columns
  if {[catch {
    set handle [open $path]
    set text [read $handle]
    close $handle
  } message]} {
    error "cannot read $path: $message"
  }

  set rows {}
  set header 0
  set number 0
  foreach line [split $text \n] {
    incr number
    if {[string trim $line] eq "" || [string match #* $line]} {
      continue
    }
    set fields [split $line \t]
    if {!$header} {
      if {$fields ne $pin_order_columns} {
        error "$path:$number: expected the columns [join $pin_order_columns { }]"
      }
      set header 1
      continue
    }
    if {[llength $fields] != 5} {
      error "$path:$number: expected 5 columns, found [llength $fields]"
    }
    lassign $fields port edge order layer offset
    if {$edge ni {north south east west}} {
      error "$path:$number: $port has no edge named $edge"
    }
    if {![string is integer -strict $order] || ![string is double -strict $offset]} {
      error "$path:$number: $port has order $order and offset $offset"
    }
    if {[dict exists $rows $port]} {
      error "$path:$number: $port is listed twice"
    }
    dict set rows $port [list $port $edge $order $layer $offset]
  }
  if {[dict size $rows] == 0} {
    error "$path holds no pins"
  }

  # the order along each edge must follow the offsets
  foreach edge {north south east west} {
    set along [lsearch -all -inline -index 1 [dict values $rows] $edge]
    set by_order [lmap row [lsort -integer -index 2 $along] {lindex $row 0}]
    set by_offset [lmap row [lsort -real -index 4 $along] {lindex $row 0}]
    set orders [lsort -integer [lmap row $along {lindex $row 2}]]
    set count [llength $along]
    if {$count > 0 && ($orders ne [lsort -integer -unique $orders] || [lindex $orders 0] != 1 || [lindex $orders end] != $count)} {
      error "$path: the order on the $edge edge does not run from 1 to $count"
    }
    if {$by_order ne $by_offset} {
      error "$path: the order on the $edge edge does not follow the offsets"
    }
  }
  return [dict values $rows]
}
