# Final stage

set ::clock_tree_built 1
set input_db $::env(PNR_DIR)/wseg.eco.odb
source flow/setup.tcl
source flow/rules.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
set stage_start [clock seconds]
set report $pnr_dir/reports/final.rpt
set channel [open $report w]

# Fill every row
# Plain fillers only, since decap cells placed after routing can break
# spacing to the wires.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

# Check the routing
drt::check_drc -output_file $pnr_dir/reports/final_drc.rpt
set drc_count [drc_marker_count $pnr_dir/reports/final_drc.rpt]
set antenna_count [check_antennas -report_file $pnr_dir/reports/final_antenna.rpt]
puts $channel "drc_count $drc_count"
puts $channel "antenna_count $antenna_count"
layout_fault_lines $channel
puts "Final checks: $drc_count routing violations, $antenna_count antenna violations"

# Write the final design
write_db $pnr_dir/wseg.final.odb
write_def $pnr_dir/wseg.final.def
write_verilog $pnr_dir/wseg.final.v

# Report area, wire length and timing after routing
tee -variable area_text {report_design_area}
puts $channel $area_text
tee -variable length_text {report_wire_length -summary -detailed_route}
puts $channel $length_text
trunk_lines $channel
routed_parasitics $channel final
clock_lines $channel
timing_lines $channel
constraint_fault_lines $channel
vt_lines $channel
hold_cell_lines $channel
puts $channel "stage_seconds [expr {[clock seconds] - $stage_start}]"
close $channel
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 1 -format end}
tee -file $report -append {report_checks -path_delay min -group_path_count 1 -format end}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
