# Wainwright-SEG scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# Leave the scan enable free. A constant 1 on it makes the timer disable the
# clock gates' CLK to GCLK arcs, which leaves every gated register without a
# clock, and the enable itself must be timed, since it changes between shift
# and capture. With it free, both the SI and the D paths are timed.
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
