# ECO stage with spares and decap

set ::clock_tree_built 1
set input_db $::env(PNR_DIR)/wseg.route.odb
source flow/setup.tcl
source flow/rules.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
set stage_start [clock seconds]
set report $pnr_dir/reports/eco.rpt
set channel [open $report w]

# Find trunks routed below their layers
# Where a load sits within a gcell or two of its driver, the detailed router
# may join the two on the pin layers, under the trunk's own layers. A wire
# below M6 counts here when it reaches further than half a micron from every
# pin of its net.
set reach [expr {round(0.5 * $dbu)}]
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
lassign [split $clock_trunk_layers -] bottom_layer top_layer
mark_clock_nets
set stray {}
foreach net [clock_trunk_nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set pin_boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      lappend pin_boxes {*}[$bpin getBoxes]
    }
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] in [list $bottom_layer $top_layer]} {
      continue
    }
    set inside 0
    foreach box $pin_boxes {
      if {[$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach
          && [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend stray $net
      puts "Trunk [$net getName]: [[$shape getTechLayer] getName] wire at ([expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}])"
      break
    }
  }
}
puts $channel "stray_trunk_nets [llength $stray]"

# Reroute the stray trunks
# No start cell moves here, so each stray trunk's wire is taken up and
# routed again with the trunk's layers held, instead of moving its load.
global_route -start_incremental
set rerouted {}
foreach net $stray {
  odb::dbWire_destroy [$net getWire]
  lappend rerouted $net
}

# Lock the start cells, the spares and the decap
# Only the hold cells that repair adds are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  if {[string match spare* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# Repair the hold that detailed routing left
# The routed wires can leave a few paths a picosecond or two short of hold at
# the fast corner. Hold repair on the extracted parasitics of the routed
# database adds delay cells, which are legalized and routed like the moved
# loads above.
read_spef $pnr_dir/wseg.route.spef
set present [dict create]
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 2 -skip_last_gasp -skip_placing_again -skip_cell_moves
set_dont_use $hold_cells
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $present [$inst getName]]} {
    lappend added $inst
  }
}
puts $channel "hold_cells_added [llength $added]"
pad_wide_cells
detailed_placement
check_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Route the nets of the hold cells again
foreach load $added {
  foreach iterm [$load getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $rerouted} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $net
  }
  puts "Placed [$load getName] at [$load getLocation]"
}
puts $channel "rerouted_nets [llength $rerouted]"

set_routing_layers -signal $signal_layers
route_clock_trunks
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -end_incremental

set route_options [expr {[info exists ::env(PNR_ROUTE_OPTIONS)] ? $::env(PNR_ROUTE_OPTIONS) : ""}]
detailed_route -output_drc $pnr_dir/reports/eco_drc.rpt -verbose 1 {*}$route_options
set drc_count [detailed_route_num_drvs]
set antenna_count [check_antennas -report_file $pnr_dir/reports/eco_antenna.rpt]
puts $channel "drc_count $drc_count"
puts $channel "antenna_count $antenna_count"
puts "ECO route: $drc_count violations, $antenna_count antenna violations"

# Write the changed design
write_db $pnr_dir/wseg.eco.odb
write_def $pnr_dir/wseg.eco.def

# Report trunks and timing after the change
trunk_lines $channel
routed_parasitics $channel eco
clock_lines $channel
timing_lines $channel
puts $channel "stage_seconds [expr {[clock seconds] - $stage_start}]"
close $channel
