# Spare cell stage

set ::clock_tree_built 1
set input_db $::env(SPARE_START_DB)
source flow/setup.tcl
source flow/rules.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
set stage_start [clock seconds]
set report $pnr_dir/reports/spares.rpt
set channel [open $report w]

# Spare mix of one cluster
# Inputs, clock pins of the flip-flops included, are tied low by the
# cluster's own tie cell, and outputs are left open. The flip-flops are not
# scan flip-flops, so they stay off the chains.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2 NOR2x1_ASAP7_75t_L 2
  inv INVx2_ASAP7_75t_L 1
  buf BUFx2_ASAP7_75t_L 1
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2 XOR2x1_ASAP7_75t_L 1
  hold HB1xp67_ASAP7_75t_R 1
  dff DFFHQNx1_ASAP7_75t_L 2
}
set tie_master TIELOx1_ASAP7_75t_L
set cluster_pitch 26.0
set cluster_min_cells 20

# Lock every start cell
# Only the spares and their ties are legalized, so no start cell moves.
set start_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_insts $inst
  }
}
puts "Locked [llength $start_insts] start instances"

# Collect the logic cells
# Macros, taps and fillers hold no logic.
set logic {}
foreach inst $start_insts {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set x_values [lsort -integer [lmap cell $logic {lindex $cell 0}]]
set y_values [lsort -integer [lmap cell $logic {lindex $cell 1}]]
set x_low [lindex $x_values 0]
set y_low [lindex $y_values 0]
puts "[llength $logic] logic cells"

# Place one cluster at the centroid of each grid square's logic
# A square with fewer than cluster_min_cells logic cells gets no cluster.
set pitch [expr {round($cluster_pitch * $dbu)}]
set squares [dict create]
foreach cell $logic {
  lassign $cell x y
  set key [list [expr {($x - $x_low) / $pitch}] [expr {($y - $y_low) / $pitch}]]
  dict lappend squares $key $cell
}
set centres {}
foreach key [lsort [dict keys $squares]] {
  set cells [dict get $squares $key]
  if {[llength $cells] < $cluster_min_cells} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    incr sum_x [lindex $cell 0]
    incr sum_y [lindex $cell 1]
  }
  lappend centres [list [expr {$sum_x / [llength $cells]}] [expr {$sum_y / [llength $cells]}]]
}
puts "[llength $centres] clusters at a pitch of $cluster_pitch um"

# Create each cluster's cells and tie net
# Every cell of a cluster starts at its centre, snapped to the site grid.
set db [ord::get_db]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set spares {}
set index 0
foreach centre $centres {
  lassign $centre x y
  set x [expr {($x / $site_width) * $site_width}]
  set y [expr {($y / $row_height) * $row_height}]
  set prefix [format "spare_c%02d" $index]
  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set cluster [list [odb::dbInst_create $block [$db findMaster $tie_master] ${prefix}_tielo]]
  [[lindex $cluster 0] findITerm L] connect $tie_net
  foreach {kind master_name count} $spare_mix {
    set master [$db findMaster $master_name]
    for {set number 0} {$number < $count} {incr number} {
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cluster $inst
    }
  }
  foreach inst $cluster {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend spares {*}$cluster
  incr index
}
global_connect

# Legalize the spares among the locked start cells
pad_wide_cells
detailed_placement
check_placement
foreach inst $start_insts {
  $inst setPlacementStatus PLACED
}

# Count the spares by master
set by_master [dict create]
foreach inst $spares {
  dict incr by_master [[$inst getMaster] getName]
}
puts $channel "clusters [llength $centres]"
puts $channel "spare_cells [llength $spares]"
foreach master [lsort [dict keys $by_master]] {
  puts $channel "spare_master $master [dict get $by_master $master]"
}

# Measure the distance from each logic cell to its nearest cluster
# A cluster's place is the mean of its placed cells' centres.
set cluster_places [dict create]
foreach inst $spares {
  regexp {^(spare_c\d+)_} [$inst getName] -> prefix
  set box [$inst getBBox]
  dict lappend cluster_places $prefix [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
set places {}
set spread 0.0
dict for {prefix points} $cluster_places {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set place [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  lappend places $place
  foreach point $points {
    set spread [expr {max($spread, hypot([lindex $point 0] - [lindex $place 0], [lindex $point 1] - [lindex $place 1]))}]
  }
}
set worst 0.0
set total 0.0
foreach cell $logic {
  lassign $cell x y
  set nearest 1e18
  foreach place $places {
    set nearest [expr {min($nearest, hypot($x - [lindex $place 0], $y - [lindex $place 1]))}]
  }
  set worst [expr {max($worst, $nearest)}]
  set total [expr {$total + $nearest}]
}
puts $channel [format "cluster_spread_um %.2f" [expr {$spread / $dbu}]]
puts $channel [format "nearest_cluster_max_um %.2f" [expr {$worst / $dbu}]]
puts $channel [format "nearest_cluster_mean_um %.2f" [expr {$total / [llength $logic] / $dbu}]]
puts [format "Spares: %d cells in %d clusters, every logic cell within %.2f um of one" \
  [llength $spares] [llength $centres] [expr {$worst / $dbu}]]

# Write the database with its spares
write_db $pnr_dir/wseg.spares.odb
write_def $pnr_dir/wseg.spares.def
timing_lines $channel
puts $channel "stage_seconds [expr {[clock seconds] - $stage_start}]"
close $channel
