# Wainwright-SEG functional mode for layout

# Clocks
create_clock -name core_clk -period 851 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

# Layout repairs from the clock tree on with these constraints. They are the
# functional ones with the scan enable left free, so that hold on the shift
# paths (QN to SI) is repaired in the same run as functional timing. Sign-off
# and the hand-off use the functional and shift constraints, one mode each.
source [file join [file dirname [info script]] wseg_common.tcl]
source [file join [file dirname [info script]] wseg_func_ports.tcl]

# Leave the scan enable out of setup. It changes only between shift and
# capture, which run at the shift clocks' 10 ns, and the shift mode times its
# setup there. At these periods its ring_clk input delay falls under the
# one-period bound from ring_clk to core_clk and could never meet it.
set_false_path -setup -from [get_ports scan_en]
