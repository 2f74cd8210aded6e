# Wainwright-SEG functional mode

# Clocks
create_clock -name core_clk -period 851 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Hold the scan enable low, so that the flip-flops' D paths and the clock
# gates' functional enables are the ones timed.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] wseg_common.tcl]
source [file join [file dirname [info script]] wseg_func_ports.tcl]
