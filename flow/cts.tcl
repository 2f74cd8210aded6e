# Clock tree stage

set input_db $::env(PNR_DIR)/wseg.place.odb
source flow/setup.tcl
source flow/rules.tcl
source flow/report.tcl
set stage_start [clock seconds]

# Build the trees
# SLVT buffers keep the insertion delay, and with it the spread between
# corners, low. Bounds on skew and register clock slew, where the tree builder
# takes them, come from the router's settings in the environment. The SRAM
# clock pins stay on their nets, so the tree builder gives each a leaf buffer
# of the register tree and balances it with the registers.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set tree_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : ""}]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options
set_propagated_clock [all_clocks]

# Legalize the tree cells
pad_wide_cells
detailed_placement
check_placement
global_connect

# Time against the built tree
# The constraints are read again so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $pnr_dir/reports/cts.rpt
set channel [open $report w]
puts $channel "# before repair"
clock_lines $channel
timing_lines $channel

# Repair setup, then hold
repair_design
repair_timing -setup -setup_margin 5
# Free the delay cells for hold repair only
# Each SRAM input needs about 50 ps more hold than a register, and a delay
# cell gives it with fewer cells than buffers do.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 5
set_dont_use $hold_cells

# Legalize the repair cells
pad_wide_cells
detailed_placement
check_placement
global_connect

# Report the tree and the timing
estimate_parasitics -placement
puts $channel "# after repair"
clock_lines $channel
timing_lines $channel
set slvt_share [vt_lines $channel]
puts $channel "stage_seconds [expr {[clock seconds] - $stage_start}]"
close $channel
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 1 -format end}
tee -file $report -append {report_checks -path_delay min -group_path_count 1 -format end}
if {$slvt_share > 25.0} {
  error "SLVT cells are [format %.1f $slvt_share]% of the instances, over the 25% budget"
}

write_db $pnr_dir/wseg.cts.odb
write_def $pnr_dir/wseg.cts.def
