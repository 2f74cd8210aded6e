# Metal-only ECO stage

set ::clock_tree_built 1
set input_db $::env(METAL_ECO_DB)
source flow/setup.tcl
source flow/rules.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
set stage_start [clock seconds]
set report $pnr_dir/reports/metal_eco.rpt
set channel [open $report w]
set touched {}

# Change one connection
# A change may only join pins of existing cells to nets, so no cell is added,
# removed, resized or moved. The old and the new net are both routed again.
proc eco_connect {inst_name pin_name net_name} {
  global block touched
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $inst_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    puts "ECO: new net $net_name"
  }
  # Release the spares and tie nets that the flow kept from repair
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend touched $old
  }
  $iterm connect $net
  lappend touched $net
  puts "ECO: $inst_name/$pin_name from [expr {$old eq "NULL" ? "no net" : [$old getName]}] to $net_name"
}

# Count the cells, to see that the change kept them
proc cell_signature {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort $cells]
}
set cells_before [cell_signature]

# Apply the change
global_route -start_incremental
source $::env(METAL_ECO_CHANGES)
set nets [lsort -unique $touched]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
if {[cell_signature] ne $cells_before} {
  error "the change added, removed, resized or moved a cell"
}
puts $channel "changed_nets [llength $nets]"

# Route the changed nets
set_routing_layers -signal $signal_layers
route_clock_trunks
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -end_incremental
set route_options [expr {[info exists ::env(PNR_ROUTE_OPTIONS)] ? $::env(PNR_ROUTE_OPTIONS) : ""}]
detailed_route -output_drc $pnr_dir/reports/metal_eco_drc.rpt -verbose 1 {*}$route_options
global_connect
drt::check_drc -output_file $pnr_dir/reports/metal_eco_check_drc.rpt
set drc_count [drc_marker_count $pnr_dir/reports/metal_eco_check_drc.rpt]
set antenna_count [check_antennas -report_file $pnr_dir/reports/metal_eco_antenna.rpt]
puts $channel "drc_count $drc_count"
puts $channel "antenna_count $antenna_count"
puts "Metal ECO: [llength $nets] nets routed again, $drc_count routing violations, $antenna_count antenna violations"

# Write the changed design
write_db $pnr_dir/wseg.final.odb
write_def $pnr_dir/wseg.final.def
write_verilog $pnr_dir/wseg.final.v

# Report trunks, clocks and timing after the change
trunk_lines $channel
routed_parasitics $channel final
clock_lines $channel
timing_lines $channel
puts $channel "stage_seconds [expr {[clock seconds] - $stage_start}]"
close $channel
tee -file $report -append {report_checks -path_delay max -group_path_count 1 -format end}
tee -file $report -append {report_checks -path_delay min -group_path_count 1 -format end}

# Time the paths through each changed signal net at each corner
foreach net $nets {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  foreach scene [sta::scenes] {
    foreach side {max min} {
      tee -file $report -append [list report_checks -scene [$scene name] -path_delay $side \
        -through [get_nets [$net getName]] -format end]
    }
  }
}
