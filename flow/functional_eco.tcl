# Functional ECO stage

# The patched RTL has been proven equal to the start database's netlist, so
# the ECO database is the start database, written again under the ECO's
# folder with its parasitics and timing. No cell or wire changes.
set ::clock_tree_built 1
set input_db $::env(ECO_START_DB)
source flow/setup.tcl
source flow/rules.tcl
source flow/report.tcl
set_propagated_clock [all_clocks]
set stage_start [clock seconds]
set report $pnr_dir/reports/functional_eco.rpt
set channel [open $report w]
puts $channel "start_database $input_db"

# Count the start database
set block [ord::get_db_block]
set instance_count [llength [$block getInsts]]
set net_count [llength [$block getNets]]
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
puts $channel "instances $instance_count"
puts $channel "nets $net_count"
puts $channel "routed_nets $wired_nets"

# Write the ECO database
write_db $pnr_dir/wseg.final.odb
write_def $pnr_dir/wseg.final.def
write_verilog $pnr_dir/wseg.final.v

# Extract and time it as the final stage does
routed_parasitics $channel final
clock_lines $channel
timing_lines $channel
puts $channel "stage_seconds [expr {[clock seconds] - $stage_start}]"
close $channel
