# Wainwright-SEG functional mode

# Clocks
create_clock -name core_clk -period 851 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Functional timing holds the scan enable low, so that the flip-flops' D paths
# and the clock gates' functional enables are the ones timed. Layout sets
# WSEG_SCAN_EN_FREE to time the shift paths as well, so that their hold is
# repaired in the same run.
if {![info exists ::env(WSEG_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en] ;# no shift in functional mode
}

source [file join [file dirname [info script]] wseg_common.tcl]

# With the scan enable free, leave it out of setup. Its ring_clk input delay
# falls under the one-period bound from ring_clk to core_clk and can never
# meet it. Shift mode judges its setup at 10 ns, and only its hold matters
# here.
if {[info exists ::env(WSEG_SCAN_EN_FREE)]} {
  set_false_path -setup -from [get_ports scan_en]
}

# Work requests and the core reset beside them
set inputs [get_ports -filter "direction == input" {wr_* core_rst_n}]
set outputs [get_ports -filter "direction == output" wr_*]
set_input_delay {*}$core_edge -max 300 $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_output_delay {*}$core_edge -max 300 $outputs
set_output_delay {*}$core_edge -min 0 $outputs

# Read requests
set inputs [get_ports -filter "direction == input" rr_*]
set outputs [get_ports -filter "direction == output" rr_*]
set_input_delay {*}$core_edge -max 425 $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_output_delay {*}$core_edge -max 425 $outputs
set_output_delay {*}$core_edge -min 0 $outputs

# Descriptor ports
set inputs [get_ports -filter "direction == input" {desc0_* desc1_*}]
set outputs [get_ports -filter "direction == output" {desc0_* desc1_*}]
set_input_delay {*}$core_edge -max 380 $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_output_delay {*}$core_edge -max 380 $outputs
set_output_delay {*}$core_edge -min 0 $outputs

# Completions
set inputs [get_ports -filter "direction == input" cpl_*]
set outputs [get_ports -filter "direction == output" cpl_*]
set_input_delay {*}$core_edge -max 340 $inputs
set_input_delay {*}$core_edge -min 0 $inputs
set_output_delay {*}$core_edge -max 340 $outputs
set_output_delay {*}$core_edge -min 0 $outputs

# Register ring and its reset
set inputs [get_ports {ring_in_* ring_rst_n}]
set outputs [get_ports ring_out_*]
set_input_delay {*}$ring_edge -max 1800 $inputs
set_input_delay {*}$ring_edge -min 0 $inputs
set_output_delay {*}$ring_edge -max 1800 $outputs
set_output_delay {*}$ring_edge -min 0 $outputs
