# Timing model check

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Take the settings
# A session times either the routed layout (flat) or the timing model of one
# corner inside a wrapper (model), with the same neutral constraints. The
# model session compares its slack at every port with the flat session's.
set check_dir [setting CHECK_DIR build/checks]
set pnr_dir [setting PNR_DIR build/pnr]
set view_dir [setting VIEW_DIR $pnr_dir/views]
set session [setting VIEW_SESSION flat]
set corner [setting PNR_CORNER slow]
# The models' tables interpolate between eight slews and five loads, and
# their slack at the ports came within 3.6 ps of flat timing on r16. The
# allowance of 5 ps is under 1% of the core_clk period.
set tolerance_ps [setting VIEW_TOLERANCE_PS 5.0]
set mutate_dir [setting VIEW_MUTATE ""]
set flat_table $check_dir/views_flat_$corner.txt
set wrapper $check_dir/views_wrapper.v
set constraints $check_dir/views_neutral.sdc
set report_file $check_dir/views_$corner.rpt
set delay [expr {$corner eq "slow" ? "max" : "min"}]
file mkdir $check_dir

# Write the neutral constraints
# Both clocks, every port at zero delay on its own clock, the scan enable
# held low as in the models, and no driving cells, since the models were
# written without them.
set channel [open $constraints w]
puts $channel {create_clock -name core_clk -period 851 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in {core_clk ring_clk scan_en VDD VSS}} {
    continue
  }
  set clock [expr {[string match ring_* $name] || $name in {scan_in[16] scan_out[16]} ? "ring_clk" : "core_clk"}]
  if {$direction eq "input"} {
    set_input_delay 0 -clock $clock $port
  } else {
    set_output_delay 0 -clock $clock $port
  }
}}
close $channel
set ::env(PNR_SDC) $constraints

# Find the worst slack through each port
# Clocks, the scan enable and the supply ports are left out.
proc port_slacks {delay} {
  set slacks [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {core_clk ring_clk scan_en VDD VSS}} {
      continue
    }
    if {$direction eq "input"} {
      set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
    if {[llength $paths]} {
      dict set slacks $name [expr {[get_property [lindex $paths 0] slack]}]
    } else {
      dict set slacks $name untimed
    }
  }
  return $slacks
}

if {$session eq "flat"} {
  # Time the routed layout with its own parasitics
  set ::clock_tree_built 1
  set input_db $pnr_dir/wseg.final.odb
  if {![file exists $input_db]} {
    error "no routed database $input_db"
  }
  puts "view check: timing $input_db at $corner"
  source flow/setup.tcl
  set_thread_count [setting CHECK_THREADS 4]
  set_propagated_clock [all_clocks]
  read_spef $pnr_dir/wseg.final.spef

  # Write the wrapper for the model session, from the block's ports
  set widths [dict create]
  set directions [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set index -1
    regexp {^(.*)\[(\d+)\]$} $name -> name index
    dict set directions $name [string tolower [$bterm getIoType]]
    if {![dict exists $widths $name] || [dict get $widths $name] < $index + 1} {
      dict set widths $name [expr {$index + 1}]
    }
  }
  set channel [open $wrapper w]
  puts $channel "module wseg_top ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $channel "  [dict get $directions $name] $range$name;"
  }
  set connections [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}]
  puts $channel "  wseg u_wseg ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  # Write the flat slack table
  set slacks [port_slacks $delay]
  set channel [open $flat_table w]
  dict for {name slack} $slacks {
    puts $channel "$name $slack"
  }
  close $channel
  puts "view check: [dict size $slacks] ports timed flat at $corner, table in $flat_table"
  exit 0
}

# Write a bad copy of the model instead, when asked
# Every table of desc0_valid gets 20 ps more.
set model $view_dir/wseg_$corner.lib
if {$mutate_dir ne ""} {
  set channel [open $model]
  set text [read $channel]
  close $channel
  set start [string first {pin("desc0_valid")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  if {$start < 0 || $end < 0} {
    error "view check: no desc0_valid in $model"
  }
  set section [string range $text $start [expr {$end - 1}]]
  set lines {}
  foreach line [split $section "\n"] {
    if {[string match {*values(*} $line] || [regexp {^\s*"[-0-9.,]+"} $line]} {
      set line [subst -nobackslashes -novariables [regsub -all {(-?[0-9]+\.?[0-9]*)} $line {[expr {\1 + 20.0}]}]]
    }
    lappend lines $line
  }
  file mkdir $mutate_dir
  set channel [open $mutate_dir/wseg_$corner.lib w]
  puts -nonewline $channel "[string range $text 0 [expr {$start - 1}]][join $lines \n][string range $text $end end]"
  close $channel
  puts "view check: bad copy in $mutate_dir/wseg_$corner.lib, desc0_valid 20 ps later"
  exit 0
}

# Time the model inside the wrapper
foreach path [list $model $view_dir/wseg.lef $flat_table $wrapper] {
  if {![file exists $path]} {
    error "view check: no $path"
  }
}
puts "view check: timing $model at $corner"
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $view_dir/wseg.lef
read_liberty $model
read_verilog $wrapper
link_design wseg_top
read_sdc $constraints

# Propagate the clocks into the model
# Its arcs count from the clock port and hold the block's own insertion
# delay. With ideal clocks the timer takes that insertion off again, as if
# the top's clock reached the block's registers at time zero.
set_propagated_clock [all_clocks]
set slacks [port_slacks $delay]

# Compare with the flat table
# A port that one side times and the other doesn't is a fault as well.
set flat [dict create]
set channel [open $flat_table]
while {[gets $channel line] >= 0} {
  dict set flat [lindex $line 0] [lindex $line 1]
}
close $channel
set compared 0
set worst 0.0
set faults {}
dict for {name flat_slack} $flat {
  if {![dict exists $slacks $name]} {
    lappend faults [list 1e9 "$name missing from the model"]
    continue
  }
  set model_slack [dict get $slacks $name]
  if {$flat_slack eq "untimed" || $model_slack eq "untimed"} {
    if {$flat_slack ne $model_slack} {
      lappend faults [list 1e9 "$name flat $flat_slack model $model_slack"]
    }
    continue
  }
  set difference [expr {$model_slack - $flat_slack}]
  set worst [expr {max($worst, abs($difference))}]
  incr compared
  if {abs($difference) > $tolerance_ps} {
    lappend faults [list [expr {abs($difference)}] [format "%s flat %.1f model %.1f ps" $name $flat_slack $model_slack]]
  }
}
foreach name [dict keys $slacks] {
  if {![dict exists $flat $name]} {
    lappend faults [list 1e9 "$name only in the model"]
  }
}

# Write the report
set channel [open $report_file w]
puts $channel "model $model"
puts $channel "corner $corner delay $delay"
puts $channel "ports [dict size $flat] compared $compared untimed [expr {[dict size $flat] - $compared}]"
puts $channel [format "worst_difference_ps %.2f tolerance_ps %.1f" $worst $tolerance_ps]
puts $channel "ports_off [llength $faults]"
foreach fault [lrange [lsort -real -decreasing -index 0 $faults] 0 9] {
  puts $channel "  [lindex $fault 1]"
}
puts $channel [expr {[llength $faults] ? "FAIL model_$corner" : "PASS"}]
close $channel
puts [read [open $report_file]]
exit [expr {[llength $faults] ? 1 : 0}]
