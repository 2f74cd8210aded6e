# Pin placement

# Place every signal pin from the pin table
# The table holds release 1.0's pins, so that the abstract keeps its pins from
# one release to the next. scripts/pin_table.py writes it from a final DEF.
set pin_table flow/pins.csv
if {![file exists $pin_table]} {
  error "pin table $pin_table not found"
}
set channel [open $pin_table]
set placed {}
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line] || [string match port,* $line]} {
    continue
  }
  lassign [split $line ,] name layer x y width height
  if {[get_ports -quiet $name] eq ""} {
    error "pin table names $name, which is no port"
  }
  set status [expr {$name eq "core_clk" ? {} : {-placed_status}}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
    -force_to_die_boundary {*}$status
  dict set placed $name 1
}
close $channel

# Check that every signal port has its pin
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni {VDD VSS} && ![dict exists $placed $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] ports have no row in $pin_table, such as [lindex $missing 0]"
}
puts "pins: [dict size $placed] signal pins placed from $pin_table"
