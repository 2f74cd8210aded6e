# Timing mode check

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Take the settings
# One session per mode, since a second read_sdc would add to the first.
set check_dir [setting CHECK_DIR build/checks]
set netlist [setting MODE_NETLIST [setting PNR_DIR build/pnr]/wseg.final.v]
set mode [setting MODE_NAME func]
set sdc_file [setting MODE_SDC constraints/wseg_$mode.sdc]
set report_file [setting MODE_REPORT $check_dir/mode_$mode.rpt]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Read the netlist with the slow corner's Liberty
if {![file exists $netlist]} {
  error "no netlist $netlist"
}
puts "mode check: $mode mode, $sdc_file on $netlist"
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty $lib_dir/$macro.lib
}
read_verilog $netlist
link_design wseg
read_sdc $sdc_file

# Collect the clock pins of every register and SRAM
# A clock pin that no clock reaches leaves its register untimed, so nothing
# it launches or captures is checked in this mode. The pin's clock property
# follows the clock network through disabled arcs, so the arrival decides.
set registers 0
set clocked 0
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  incr registers
  if {[get_property $pin arrival_max_rise] ne "-INF"} {
    incr clocked
  } else {
    lappend unclocked [get_full_name $pin]
  }
}
if {$registers == 0} {
  error "no register clock pin found"
}

# Count the timed paths from the scan enable, one per endpoint and group
# The shift mode must time it, since it changes between shift and capture.
set scan_en_paths [find_timing_paths -from [get_ports scan_en] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
set scan_en_count [llength $scan_en_paths]
set scan_en_slack "none"
if {$scan_en_count > 0} {
  set scan_en_slack [format %.1f [get_property [lindex $scan_en_paths 0] slack]]
}

# Write the report
set lines {}
lappend lines "mode $mode"
lappend lines "sdc $sdc_file"
lappend lines "register_clock_pins $registers"
lappend lines "clocked_register_pins $clocked"
lappend lines "unclocked_register_pins [llength $unclocked]"
foreach name [lrange $unclocked 0 9] {
  lappend lines "  unclocked $name"
}
lappend lines "scan_en_timed_paths $scan_en_count"
lappend lines "scan_en_setup_slack_ps $scan_en_slack"
set failed {}
if {[llength $unclocked] > 0} {
  lappend failed clocked_registers_$mode
}
if {$mode eq "shift" && $scan_en_count == 0} {
  lappend failed scan_en_timed_$mode
}
if {[llength $failed] > 0} {
  lappend lines "FAIL [join $failed { }]"
} else {
  lappend lines "PASS mode_$mode"
}
set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {[llength $failed] > 0}]
