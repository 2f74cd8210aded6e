# Wainwright-SEG synthesis

set out_dir [expr {[info exists ::env(SYN_DIR)] ? $::env(SYN_DIR) : "build/syn"}]
set lanes [expr {[info exists ::env(WSEG_LANES)] ? $::env(WSEG_LANES) : 8}]
set threads [expr {[info exists ::env(SYN_THREADS)] ? $::env(SYN_THREADS) : 4}]
set platform $::env(FLOW_HOME)/platforms/asap7
set top [expr {[info exists ::env(SYN_TOP)] ? $::env(SYN_TOP) : "wseg"}]
set sdc [expr {[info exists ::env(SYN_SDC)] ? $::env(SYN_SDC) : "constraints/wseg_func.sdc"}]
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner
# LVT is the base flavour and SLVT serves the paths that need it. RVT is left
# out, so that no path settles on the slowest cells.
foreach flavour {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}

# Read the macros last, since the first library sets the units
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the wires and cell outlines
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Bar cells that the layout and scan steps can't take. Every flip-flop must
# have a scan twin of the same drive (DFFHQNx1 to SDFHx1 and so on), so the
# Q-output, set/reset and falling-edge flops go, as do latches and the scan
# cells themselves. The only clock gate left is the one the RTL wraps.
set_dont_use {
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN*
  DHL* DLL* SDF* ICG*
}
unset_dont_use ICGx1_ASAP7_75t_L

# Keep every register of the RTL under its own name and polarity, so that
# the equivalence and RTL checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate enables of 16 bits or more with the wrapped ICG
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 16

# Read the RTL
read_rtl -top $top -parameter LANES=$lanes {*}$argv

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so give the
# clocks no latency. Synthesis would otherwise count port delays from the
# clock ports, and give outputs the depth of the clock tree less time and
# inputs that much more.
set_clock_latency 0 [all_clocks]

# Build, keeping the stages and hints for the equivalence check
synthesize -stages $out_dir/stages
write_hints $out_dir/hints
report_results
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
write_netlist $out_dir/wseg.synth.v

# Count instances, logic cells and the SLVT share
set total 0
set logic 0
set slvt 0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {![regexp {^(BUF|TIE)} $master]} { incr logic }
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
puts [format "$top: LANES %d, %d instances, %d without buffers and ties, %d SLVT (%.1f%%)" \
  $lanes $total $logic $slvt [expr {100.0 * $slvt / $total}]]

# Report the worst slack of the layout estimate and of ideal clocks
set estimate {}
set channel [open $out_dir/estimate.txt]
foreach line [split [read $channel] \n] {
  if {[regexp {slack (-?[0-9.]+)$} $line -> slack]} { lappend estimate $slack }
}
close $channel
puts [format "$top: worst slack %.1f ps by the layout estimate, %.1f ps with ideal clocks and wires by fan-out" \
  [tcl::mathfunc::min {*}$estimate] [worst_slack -max]]
