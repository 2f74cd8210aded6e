# Wainwright-SEG scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Hold the scan enable high in shift mode, so that the chains through SI are
# timed and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] wseg_common.tcl]

# core_clk interfaces
set inputs [get_ports -filter "direction == input" {wr_* rr_* desc0_* desc1_* cpl_* core_rst_n}]
set outputs [get_ports -filter "direction == output" {wr_* rr_* desc0_* desc1_* cpl_*}]
set_input_delay {*}$core_edge -max 2000 $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_output_delay {*}$core_edge -max 2000 $outputs
set_output_delay {*}$core_edge -min 0 $outputs

# Register ring and its reset
set inputs [get_ports {ring_in_* ring_rst_n}]
set outputs [get_ports ring_out_*]
set_input_delay {*}$ring_edge -max 2000 $inputs
set_input_delay {*}$ring_edge -min 0 $inputs
set_output_delay {*}$ring_edge -max 2000 $outputs
set_output_delay {*}$ring_edge -min 0 $outputs
