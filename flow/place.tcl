# Placement stage

set input_db $::env(PNR_DIR)/wseg.floorplan.odb
source flow/setup.tcl
source flow/rules.tcl

# Spread the cells once to order the scan chains
if {[file exists flow/scan_stitch.tcl]} {
  global_placement -density $place_density
  source flow/scan_stitch.tcl
}

# Place for timing at the slow corner
pad_wide_cells
set initial [expr {[file exists flow/scan_stitch.tcl] ? "-skip_initial_place" : ""}]
global_placement -timing_driven -routability_driven -density $place_density {*}$initial

# Drop the density caps of the channels
# They bind global placement only, and the placement check fails on the taps
# beneath them.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# Buffer every port
# Each port then meets one buffer next to its pin instead of the logic
# behind it. The nets from the ports to their buffers are kept from repair,
# which otherwise hung logic straight onto a port again.
buffer_ports
foreach port [get_ports *] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set master [[[lindex [$net getITerms] 0] getInst] getMaster]
  if {[string match BUF* [$master getName]]} {
    $net setDoNotTouch 1
  }
}

# Repair slew, load and fanout
estimate_parasitics -placement
repair_design

# Legalize and connect the new cells' supply pins
pad_wide_cells
detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report timing and utilization
estimate_parasitics -placement
set report $pnr_dir/reports/place.rpt
tee -variable worst_text {report_worst_slack -max -digits 1}
tee -variable total_text {report_tns -max -digits 1}
set worst [lindex $worst_text end]
set total [lindex $total_text end]
set channel [open $report w]
puts $channel "setup_wns_ps $worst"
puts $channel "setup_tns_ps $total"
close $channel
puts "Worst setup slack $worst ps, total negative slack $total ps"
tee -file $report -append {report_design_area}
tee -file $report -append {report_checks -path_delay max -group_path_count 1 -format end}
tee -file $report -append {report_checks -path_delay max -sort_by_slack -fields {slew cap fanout}}

# Report unconstrained endpoints and other constraint faults
tee -file $pnr_dir/reports/place_checks.rpt {check_setup -verbose}

write_db $pnr_dir/wseg.place.odb
write_def $pnr_dir/wseg.place.def
write_verilog $pnr_dir/wseg.place.v
