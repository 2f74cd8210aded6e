# Wainwright-SEG constraints for every mode

# Clock uncertainty
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Port drivers and loads, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so their delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Budgets count from the mean clock arrival at the registers. Measure it once
# for each clock, since each measure walks every register once the tree is built.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# Scan ports, a fifth of their clock's period
set core_share [expr {0.2 * [get_property [get_clocks core_clk] period]}]
set ring_share [expr {0.2 * [get_property [get_clocks ring_clk] period]}]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set_input_delay {*}$core_edge -max $core_share $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max $core_share $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

set_input_delay {*}$ring_edge -max $ring_share [get_ports {scan_in[16]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$ring_edge -max $ring_share [get_ports {scan_out[16]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[16]}]

# The scan enable reaches registers of both clocks.
set_input_delay {*}$core_edge -max $core_share [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$ring_edge -max $ring_share -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]

# Crossings between core_clk and ring_clk
set core_period [get_property [get_clocks core_clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

# Bound the ring to core handshake at one core_clk period. The request passes a
# wseg_sync synchronizer and the word it qualifies is held until the acknowledge,
# so every bit must land within the first of the two synchronizer cycles.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Bound the core to ring handshake at one ring_clk period, for the same reason.
set_max_delay $ring_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Drop hold across the asynchronous clocks, where the synchronizers absorb any
# arrival. The setup bounds above stay in force.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
