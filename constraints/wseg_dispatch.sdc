# Wainwright-SEG dispatcher alone

create_clock -name clk -period 851 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 2 [all_outputs]

# Every input comes from a register of the intake or a lane, a clock-to-output
# and some wire after the edge.
set inputs [get_ports -filter "direction == input" {msg_* lane_* rst_n scan_en}]
set_input_delay -clock clk -max 90 $inputs
set_input_delay -clock clk -min 0 $inputs

# A lane loads its next handle into registers on its start, and the wake goes
# to its clock gate.
set_output_delay -clock clk -max 150 [all_outputs]
set_output_delay -clock clk -min 0 [all_outputs]
