# Global route for congestion

set input_db $::env(PNR_DIR)/wseg.place.odb
source flow/setup.tcl
source flow/rules.tcl

# Set layers and capacity
set_routing_layers -signal $signal_layers
route_clock_trunks
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route, keeping the result even where it overflows
set report $pnr_dir/reports/groute.rpt
tee -variable route_log {
  global_route -allow_congestion -verbose -congestion_iterations 50 \
    -congestion_report_file $pnr_dir/reports/congestion.rpt
}

# Report overflow, wire length and timing
set channel [open $report w]
set in_table 0
foreach line [split $route_log \n] {
  if {[string match *GRT-0096* $line]} {
    set in_table 1
  }
  if {$in_table} {
    puts $channel $line
  }
  if {$in_table && [string match Total* $line]} {
    set in_table 0
  }
}
close $channel
tee -file $report -append {report_wire_length -summary}
estimate_parasitics -global_routing
tee -variable worst_text {report_worst_slack -max -digits 1}
tee -variable total_text {report_tns -max -digits 1}
set worst [lindex $worst_text end]
set total [lindex $total_text end]
set channel [open $report a]
puts $channel "setup_wns_ps $worst"
puts $channel "setup_tns_ps $total"
close $channel
puts "Worst setup slack after global route $worst ps, total negative slack $total ps"

write_guides $pnr_dir/wseg.groute.guide
write_db $pnr_dir/wseg.groute.odb
write_def $pnr_dir/wseg.groute.def
