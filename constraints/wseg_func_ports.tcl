# Wainwright-SEG port budgets of functional timing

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
