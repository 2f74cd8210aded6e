# Clock tree check

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Take the settings
# Skew and clock-pin slew are both held to 60 ps at every corner. The slew
# limit is the kit's for register clock pins at the typical corner, and the
# slow corner bounds it.
set check_dir [setting CHECK_DIR build/checks]
set db_file [setting CLOCK_DB [setting PNR_DIR build/pnr]/wseg.final.odb]
set report_file [setting CLOCK_REPORT $check_dir/clocks.rpt]
set spef_in [setting CLOCK_SPEF ""]
set mutate_dir [setting CLOCK_MUTATE ""]
set watched [setting CLOCK_WATCH ""]
set skew_limit_ps 60.0
set slew_limit_ps 60.0

# Read the design with both corners' Liberty
if {![file exists $db_file]} {
  error "no routed database $db_file"
}
puts "clock check: reading $db_file"
set ::clock_tree_built 1
set input_db $db_file
source flow/setup.tcl
set_thread_count [setting CHECK_THREADS 4]
set_propagated_clock [all_clocks]

# Write a bad copy instead, when asked
# Every SLVT clock buffer in the west half of the die becomes its RVT twin,
# which delays the registers there. The twins share the layout, so the
# routing stays whole.
if {$mutate_dir ne ""} {
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF\w+)_ASAP7_75t_SL$} $name -> base] || [lindex [$inst getLocation] 0] >= $middle} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    incr swapped
  }
  if {!$swapped} {
    error "no clock buffer found to swap"
  }
  file mkdir $mutate_dir
  write_db $mutate_dir/wseg.final.odb
  puts "clock check: bad copy in $mutate_dir/wseg.final.odb, $swapped clock buffers in the west half made RVT"
  exit 0
}

# Load the routed parasitics
# A SPEF given in the settings is read as it is. Otherwise the routed wires
# are extracted with the platform's rules, which hold one set for every
# corner, and handed to the timer through a SPEF.
if {$spef_in ne ""} {
  if {![file exists $spef_in]} {
    error "no SPEF $spef_in"
  }
  set parasitics "read from $spef_in"
} else {
  set rules $platform_dir/rcx_patterns.rules
  set extract_options [setting PNR_EXTRACT_OPTIONS ""]
  puts "clock check: extracting the routed wires with $rules"
  extract_parasitics -ext_model_file $rules {*}$extract_options
  set spef_in $check_dir/[file rootname [file tail $db_file]].spef
  file mkdir $check_dir
  write_spef $spef_in
  set parasitics "extracted from the routed wires with [file tail $rules] [join $extract_options]"
}
read_spef $spef_in
puts "clock check: parasitics $parasitics"

# Check that the clock nets carry wire
# A clock net without wire capacitance was left out of the parasitics and
# would time as an ideal net.
set bare {}
set clock_net_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} {
    continue
  }
  incr clock_net_count
  if {[get_property [get_nets [$net getName]] wire_capacitance] <= 0.0} {
    lappend bare [$net getName]
  }
}
puts "clock check: $clock_net_count routed clock nets, [llength $bare] without wire capacitance"

# Read one arrival, midway between early and late, in ps
proc arrival {pin clock_name corner} {
  tee -quiet -variable text "report_arrival -scene $corner -digits 3 [list [get_full_name $pin]]"
  if {![regexp "\\($clock_name \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no arrival read at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Read the worst rise or fall slew at one pin and corner, in ps
proc pin_slew {pin corner} {
  tee -quiet -variable text "report_slews -scenes $corner -digits 3 [list [get_full_name $pin]]"
  set values [regexp -all -inline {[-\d.]+:([-\d.]+)} $text]
  if {![llength $values]} {
    error "no slew read at [get_full_name $pin]"
  }
  set worst 0.0
  foreach {match late} $values {
    set worst [expr {max($worst, $late)}]
  }
  return $worst
}

# Measure each clock at each corner
# Registers and SRAMs count, clock gates don't, since a gate sits a level
# above the registers that it feeds. The midpoint of early and late arrival
# keeps the derates out of the skew.
set lines {}
set failures {}
set watch_found [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set registers {}
  set macros {}
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    if {[get_property [get_property $pin instance] ref_name] in $macro_masters} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    error "no register clock pins on $clock_name"
  }
  lappend lines "clock $clock_name registers [llength $registers] srams [llength $macros]"
  foreach scene [sta::scenes] {
    set corner [$scene name]
    puts "clock check: $clock_name at $corner, [llength $registers] registers and [llength $macros] SRAMs"

    # Take the register arrivals and slews
    set times {}
    set slew_worst 0.0
    set slew_pin ""
    foreach pin [concat $registers $macros] {
      lappend times [arrival $pin $clock_name $corner]
      set slew [pin_slew $pin $corner]
      if {$slew > $slew_worst} {
        set slew_worst $slew
        set slew_pin [get_full_name $pin]
      }
    }
    set register_times [lrange $times 0 [expr {[llength $registers] - 1}]]
    set macro_times [lrange $times [llength $registers] end]
    set register_low [tcl::mathfunc::min {*}$register_times]
    set register_high [tcl::mathfunc::max {*}$register_times]
    set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set skew [expr {$high - $low}]
    lappend lines [format "clock %s %s registers insertion_ps %.1f to %.1f mean %.1f" \
      $clock_name $corner $register_low $register_high $register_mean]

    # List the SRAMs against the register mean
    set offset_worst 0.0
    foreach pin $macros time $macro_times {
      set offset [expr {$time - $register_mean}]
      set offset_worst [expr {max($offset_worst, abs($offset))}]
      lappend lines [format "  sram %s insertion_ps %.1f offset_ps %+.1f" [get_full_name $pin] $time $offset]
    }
    if {[llength $macros]} {
      lappend lines [format "clock %s %s srams insertion_ps %.1f to %.1f offset_max_ps %.1f" $clock_name $corner \
        [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times] $offset_worst]
    }
    # Report each watched clock pin against the registers
    foreach pin $registers {
      if {[get_full_name $pin] ni $watched} {
        continue
      }
      dict set watch_found [get_full_name $pin] 1
      set time [arrival $pin $clock_name $corner]
      lappend lines [format "clock %s %s watch %s insertion_ps %.1f offset_ps %+.1f slew_ps %.1f" $clock_name \
        $corner [get_full_name $pin] $time [expr {$time - $register_mean}] [pin_slew $pin $corner]]
    }
    lappend lines [format "clock %s %s skew_ps %.1f limit %.0f" $clock_name $corner $skew $skew_limit_ps]
    lappend lines [format "clock %s %s pin_slew_max_ps %.1f limit %.0f at %s" \
      $clock_name $corner $slew_worst $slew_limit_ps $slew_pin]
    if {$skew > $skew_limit_ps} {
      lappend failures skew_${clock_name}_$corner
    }
    if {$slew_worst > $slew_limit_ps} {
      lappend failures slew_${clock_name}_$corner
    }
  }
}

# Every watched pin must be a register clock pin
foreach name $watched {
  if {![dict exists $watch_found $name]} {
    lappend failures watch_unclocked
    lappend lines "watch $name is on no clock"
  }
}

# Write the report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "database $db_file"
puts $channel "parasitics $parasitics"
puts $channel "clock_nets $clock_net_count without_wire [llength $bare]"
foreach name [lrange $bare 0 9] {
  puts $channel "  $name"
}
if {[llength $bare]} {
  lappend failures parasitics
}
foreach line $lines {
  puts $channel $line
}
puts $channel [expr {[llength $failures] ? "FAIL [join $failures]" : "PASS"}]
close $channel

# Print the report and end
set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
puts "clock check: report in $report_file"
if {[llength $failures]} {
  exit 1
}
