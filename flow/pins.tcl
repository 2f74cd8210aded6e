# Pin placement

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

set die_box [$block getDieArea]
set die_width [expr {double([$die_box xMax]) / $dbu}]
set die_height [expr {double([$die_box yMax]) / $dbu}]
set middle_y [expr {$die_height / 2}]
set completion_half 10.0

# Find the north channel nearest the centre
set north_boxes {}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  if {[$box yMax] == round($core_ury * $dbu)} {
    lappend north_boxes [list [$box xMin] [$box xMax]]
  }
}
set north_boxes [lsort -integer -index 0 $north_boxes]
set clock_x 0.0
set centre_x [expr {($core_llx + $core_urx) / 2}]
foreach west [lrange $north_boxes 0 end-1] east [lrange $north_boxes 1 end] {
  set gap_low [lindex $west 1]
  set gap_high [lindex $east 0]
  if {$gap_high - $gap_low < 4 * $dbu} {
    continue
  }
  set x [expr {double($gap_low + $gap_high) / 2 / $dbu}]
  if {abs($x - $centre_x) < abs($clock_x - $centre_x)} {
    set clock_x $x
  }
}
puts [format "core_clk enters the channel at x = %.3f um" $clock_x]

# Fix the clock pin
place_pin -pin_name core_clk -layer $pin_layer_vertical \
  -location [list $clock_x $die_height] -force_to_die_boundary

# West edge: work requests north, read requests south, reset between
set_io_pin_constraint -region left:[expr {$middle_y + 2}]-$die_height \
  -pin_names [port_names {wr_*}]
set_io_pin_constraint -region left:[expr {$middle_y - 2}]-[expr {$middle_y + 2}] \
  -pin_names [port_names {core_rst_n}]
set_io_pin_constraint -region left:0-[expr {$middle_y - 2}] \
  -pin_names [port_names {rr_*}]

# East edge: descriptor ports either side of completions
set_io_pin_constraint -region right:[expr {$middle_y + $completion_half}]-$die_height \
  -pin_names [port_names {desc0_*}]
set_io_pin_constraint -region right:[expr {$middle_y - $completion_half}]-[expr {$middle_y + $completion_half}] \
  -pin_names [port_names {cpl_*}]
set_io_pin_constraint -region right:0-[expr {$middle_y - $completion_half}] \
  -pin_names [port_names {desc1_*}]

# North edge east of the macro rows: ring and scan
set_io_pin_constraint -region top:[expr {$north_end + 2}]-$die_width \
  -pin_names [port_names {ring_* scan_*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
