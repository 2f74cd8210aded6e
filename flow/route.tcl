# Routing stage

set ::clock_tree_built 1
set input_db $::env(PNR_DIR)/wseg.cts.odb
source flow/setup.tcl
source flow/rules.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
set stage_start [clock seconds]
set report $pnr_dir/reports/route.rpt
set channel [open $report w]

# Set layers and capacity
set_routing_layers -signal $signal_layers
route_clock_trunks
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route globally
# A route that overflows is kept long enough to write its guides and the
# congestion report, which the congestion map is drawn from, and then stops
# the stage.
set congestion_file $pnr_dir/reports/route_congestion.rpt
tee -variable route_log [list global_route -allow_congestion -verbose -congestion_iterations 50 \
  -congestion_report_file $congestion_file]
write_guides $pnr_dir/wseg.route.guide
# Stop on any gcell edge with more wires than tracks
# The overflow of the congestion table counts against the capacity less the
# quarter kept for the detailed router, and the global router leaves a few
# tracks of it wherever the density is highest. An edge short of its real
# tracks stops the stage. Where the router can't tell those apart, the table's
# overflow stops it.
set overflow [congestion_lines $channel $route_log]
if {[llength [info procs edges_short_of_tracks]]} {
  set short [edges_short_of_tracks $route_log]
} else {
  set short $overflow
}
puts $channel "edges_short $short"
if {$short > 0} {
  close $channel
  error "global route left $short gcell edges short of tracks"
}

# Repair timing on the global routes
estimate_parasitics -global_routing
puts $channel "# global route, before repair"
timing_lines $channel
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
# Free the delay cells for hold repair only
# Each SRAM input needs about 50 ps more hold than a register, and a delay
# cell gives it with fewer cells than buffers do.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells
pad_wide_cells
detailed_placement
check_placement
global_connect
global_route -end_incremental
estimate_parasitics -global_routing
puts $channel "# global route, after repair"
timing_lines $channel
vt_lines $channel

# Check antennas on the global routes
set antenna_count [check_antennas -report_file $pnr_dir/reports/route_antenna_global.rpt]
puts $channel "antenna_global $antenna_count"
if {$antenna_count > 0} {
  repair_antennas -jumper_only
}

# Route in detail
# A time limit, where the router takes one, comes from its settings in the
# environment and bounds the stage.
set route_options [expr {[info exists ::env(PNR_ROUTE_OPTIONS)] ? $::env(PNR_ROUTE_OPTIONS) : ""}]
set route_start [clock seconds]
detailed_route -output_drc $pnr_dir/reports/route_drc.rpt -verbose 1 {*}$route_options
set route_seconds [expr {[clock seconds] - $route_start}]
set drc_count [detailed_route_num_drvs]
puts $channel "drc_count $drc_count"
puts $channel "detailed_route_seconds $route_seconds"
set antenna_count [check_antennas -report_file $pnr_dir/reports/route_antenna.rpt]
puts $channel "antenna_count $antenna_count"
puts "Detailed route: $drc_count violations, $antenna_count antenna violations, $route_seconds s"

# Write the routed design
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $pnr_dir/wseg.route.odb
write_def $pnr_dir/wseg.route.def

# Report wire length, clock trunks and timing after routing
tee -variable length_text {report_wire_length -summary -detailed_route}
puts $channel $length_text
trunk_lines $channel
routed_parasitics $channel route
puts $channel "# detailed route"
clock_lines $channel
timing_lines $channel
puts $channel "stage_seconds [expr {[clock seconds] - $stage_start}]"
close $channel
tee -file $report -append {report_checks -path_delay max -group_path_count 1 -format end}
tee -file $report -append {report_checks -path_delay min -group_path_count 1 -format end}
