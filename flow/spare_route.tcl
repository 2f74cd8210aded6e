# Routing stage with spares and decap

set ::clock_tree_built 1
set input_db $::env(PNR_DIR)/wseg.spares.odb
source flow/setup.tcl
source flow/rules.tcl
source flow/report.tcl
source flow/decap.tcl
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

# Lock the start cells and the spares
# Only the cells that repair adds are legalized, so no start cell moves.
set start_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_insts $inst
  }
}

# Keep repair off the spares and every tie net
# Repair would otherwise buffer each spare tie net for its pin count, and
# with the start's tie cells locked it adds tie cells beside them and leaves
# the old ones without loads.
foreach inst [$block getInsts] {
  if {[string match spare* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
}
set start_masters [dict create]
foreach inst $start_insts {
  dict set start_masters $inst [$inst getMaster]
}

# Repair timing on the global routes
# Repair adds buffers and resizes cells in place. It removes no buffer,
# rebuilds no logic, moves no cell and leaves the clock tree alone, so that
# the start's cells all stay where they are.
estimate_parasitics -global_routing
puts $channel "# global route, before repair"
timing_lines $channel
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5 -sequence size,swap,buffer,vt_swap -skip_last_gasp -skip_placing_again
# Free the delay cells for hold repair only
# Each SRAM input needs about 50 ps more hold than a register, and a delay
# cell gives it with fewer cells than buffers do.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5 -skip_last_gasp -skip_placing_again -skip_cell_moves
set_dont_use $hold_cells

# Take back a size that no longer fits its place
# A start cell that grew into a locked neighbour returns to its own master.
set resized 0
set reverted 0
foreach inst $start_insts {
  set master [dict get $start_masters $inst]
  if {[$inst getMaster] eq $master} {
    continue
  }
  incr resized
  if {[[$inst getMaster] getWidth] > [$master getWidth]} {
    $inst swapMaster $master
    incr reverted
  }
}
puts $channel "start_cells_resized $resized start_cells_reverted $reverted"
pad_wide_cells
detailed_placement
check_placement
foreach inst $start_insts {
  $inst setPlacementStatus PLACED
}

# Insert decap in the regions' free runs
# The targets come from each region's charge per cycle. At most half of a
# region's free area takes decap, and the rest stays for later fixes.
lassign [insert_region_decap flow/decap_tiles.csv flow/decap_cells.csv R 0.5] \
  decap_count decap_cap decap_target decap_capped decap_area
puts $channel [format "decap_cells %d decap_area_um2 %.1f decap_cap_pf %.2f decap_target_pf %.2f regions_short %d" \
  $decap_count $decap_area [expr {$decap_cap / 1000}] [expr {$decap_target / 1000}] $decap_capped]
puts [format "Decap: %d cells, %.1f um2, %.2f pF of %.2f pF" $decap_count $decap_area \
  [expr {$decap_cap / 1000}] [expr {$decap_target / 1000}]]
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
