# Stage report lines

# Write worst and total slack at each corner
# The summary lines take setup at the slow corner and hold at the fast one.
proc timing_lines {channel} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side check} {max setup min hold} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      dict set slack $corner $check [list $worst $total]
      puts $channel [format "%s_wns_%s_ps %.1f" $check $corner $worst]
      puts $channel [format "%s_tns_%s_ps %.1f" $check $corner $total]
    }
  }
  lassign [dict get $slack slow setup] worst total
  puts $channel [format "setup_wns_ps %.1f" $worst]
  puts $channel [format "setup_tns_ps %.1f" $total]
  puts [format "Setup at the slow corner: worst %.1f ps, total %.1f ps" $worst $total]
  lassign [dict get $slack fast hold] worst total
  puts $channel [format "hold_wns_ps %.1f" $worst]
  puts $channel [format "hold_tns_ps %.1f" $total]
  puts [format "Hold at the fast corner: worst %.1f ps, total %.1f ps" $worst $total]
}

# Count instances by threshold voltage
# Fillers and taps are left out, since they hold no logic.
proc vt_lines {channel} {
  set counts [dict create L 0 R 0 SL 0]
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavor]} {
      dict incr counts $flavor
      incr total
    }
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts $channel [format "slvt_share_pct %.1f" $share]
  puts $channel "cells_by_vt LVT [dict get $counts L] RVT [dict get $counts R] SLVT [dict get $counts SL]"
  puts [format "SLVT share %.1f%% of %d cells" $share $total]
  return $share
}

# Read a clock pin's arrival, midway between early and late
proc clock_arrival {pin clock_name corner} {
  tee -quiet -variable text "report_arrival -scene $corner -digits 3 [list [get_full_name $pin]]"
  if {![regexp "\\($clock_name \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
    error "no arrival read at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Measure clock arrival at the registers
# Flip-flops and macros count, clock gates don't, since a gate sits a level
# above the registers that it feeds. A register's arrival is taken midway
# between its early and late arrival, as the port budgets take it, so the
# derates don't count as skew. Slew is the worst over the loaded corners.
proc clock_lines {channel} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock_pins -edge_triggered -rise_clock $clock]
    set slew 0.0
    foreach pin $pins {
      set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    foreach scene [sta::scenes] {
      set corner [$scene name]
      set low {}
      set high {}
      set total 0.0
      set macro_offset 0.0
      set macro_times {}
      foreach pin $pins {
        tee -quiet -variable text "report_arrival -scene $corner -digits 3 [list [get_full_name $pin]]"
        if {![regexp "\\($name \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
          error "no arrival read at [get_full_name $pin]"
        }
        set time [expr {($early + $late) / 2}]
        set total [expr {$total + $time}]
        if {$low eq "" || $time < $low} {
          set low $time
        }
        if {$high eq "" || $time > $high} {
          set high $time
        }
        if {[get_property [get_property $pin instance] ref_name] in $::macro_masters} {
          lappend macro_times $time
        }
      }
      set mean [expr {$total / [llength $pins]}]
      set macro_low 0.0
      set macro_high 0.0
      foreach time $macro_times {
        set macro_offset [expr {max($macro_offset, abs($time - $mean))}]
        set macro_low [expr {min($macro_low, $time - $mean)}]
        set macro_high [expr {max($macro_high, $time - $mean)}]
      }
      puts $channel [format "clock %s %s insertion_ps %.1f to %.1f mean %.1f skew_ps %.1f macro_offset_ps %.1f macro_range_ps %.1f %.1f" \
        $name $corner $low $high $mean [expr {$high - $low}] $macro_offset $macro_low $macro_high]
      puts [format "Clock %s at %s: insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps, macros within %.1f ps of the mean" \
        $name $corner $low $high $mean [expr {$high - $low}] $macro_offset]
    }
    puts $channel [format "clock %s pin_slew_max_ps %.1f" $name $slew]
    puts [format "Clock %s: slowest clock pin slew %.1f ps" $name $slew]
  }
}

# Copy the congestion table of a global route and return its overflow
proc congestion_lines {channel route_log} {
  set in_table 0
  set overflow -1
  foreach line [split $route_log \n] {
    if {[string match *GRT-0096* $line]} {
      set in_table 1
    }
    if {$in_table} {
      puts $channel $line
    }
    if {$in_table && [regexp {^Total\s+\d+\s+\d+\s+\S+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> overflow]} {
      set in_table 0
    }
  }
  if {$overflow < 0} {
    error "no congestion table in the global route's log"
  }
  puts $channel "overflow $overflow"
  puts "Global route overflow: $overflow tracks"
  return $overflow
}

# Count the markers of a router violation report
proc drc_marker_count {path} {
  if {![file exists $path]} {
    error "no violation report $path"
  }
  set channel [open $path]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Sum the wire of some nets by layer
proc wire_by_layer {nets} {
  set names [lmap net $nets {$net getName}]
  set lengths [dict create]
  if {![llength $names]} {
    return $lengths
  }
  tee -quiet -variable text "report_wire_length -net [list $names] -detailed_route -verbose"
  foreach {match layer length} [regexp -all -inline {Layer\s+(\S+)\s*:\s*([\d.]+)um} $text] {
    dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
  }
  return $lengths
}

# Report the clock trunks' wire on and off their layers
# Trunks behind clock gates are counted apart as well, since the router only
# knows them as clock nets once they are marked.
proc trunk_lines {channel} {
  global clock_trunk_layers
  lassign [split $clock_trunk_layers -] bottom top
  set trunks [clock_trunk_nets]
  set gated {}
  foreach net $trunks {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gated $net
      }
    }
  }
  foreach {label nets} [list trunk $trunks gated_trunk $gated] {
    set on 0.0
    set off 0.0
    dict for {layer length} [wire_by_layer $nets] {
      if {$layer in [list $bottom $top]} {
        set on [expr {$on + $length}]
      } else {
        set off [expr {$off + $length}]
      }
      puts $channel [format "%s_wire %s %.1f um" $label $layer $length]
    }
    puts $channel [format "%s_nets %d on_trunk_layers_um %.1f elsewhere_um %.1f" $label [llength $nets] $on $off]
    puts [format "Clock %s nets: %d, %.1f um on %s, %.1f um elsewhere" $label [llength $nets] $on $clock_trunk_layers $off]
  }
}

# Load parasitics of the routed wires
# Extraction refuses a layout with shorts. The global routes' estimate then
# stands in, and the report says so.
proc routed_parasitics {channel stage} {
  global platform_dir
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    set source global_routing
    if {[catch {estimate_parasitics -global_routing}]} {
      set source placement
      estimate_parasitics -placement
    }
    puts "WARNING: extraction refused ($message), timing on parasitics estimated from the $source"
    puts $channel "parasitics estimated_from_$source"
    return 0
  }
  # Hand the extraction to the timer through a SPEF, which the timer reads
  # for both corners
  set spef [file join $::pnr_dir wseg.$stage.spef]
  write_spef $spef
  read_spef $spef
  puts $channel "parasitics extracted"
  return 1
}

# Count the layout faults that the flow check holds to the pending list
# Macros must be fixed, upright, inside the core, on the manufacturing grid
# and apart. Every supply pin must sit on a supply net, and every signal net
# with two or more pins must have wires.
proc layout_fault_lines {channel} {
  global block
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set illegal 0
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set fault ""
    if {![$inst isFixed]} {
      set fault "not fixed"
    } elseif {[$inst getOrient] ni {R0 MY}} {
      set fault "turned [$inst getOrient]"
    } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
              || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      set fault "outside the core"
    } elseif {$x % $grid != 0 || $y % $grid != 0} {
      set fault "off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        set fault "overlaps $other"
      }
    }
    lappend boxes [$inst getName] $box
    if {$fault ne ""} {
      puts "Macro [$inst getName]: $fault"
      incr illegal
    }
  }
  puts $channel "illegal_macros $illegal"

  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr unconnected
      }
    }
  }
  puts $channel "unconnected_supply $unconnected"

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      if {$unrouted < 5} {
        puts "Net [$net getName] has no wires"
      }
      incr unrouted
    }
  }
  puts $channel "unrouted_nets $unrouted"
  puts "Layout faults: $illegal illegal macros, $unconnected unconnected supply pins, $unrouted unrouted nets"
}

# Count the constraint faults
# A name in the constraints that matches nothing is reported as not found on
# reading, and every line of the timer's setup check is an unconstrained
# endpoint, a missing delay or a loop.
proc constraint_fault_lines {channel} {
  global sdc_text
  set warnings [regexp -all -line -nocase {^.*not found.*$} $sdc_text]
  tee -variable setup_text {check_setup -verbose}
  set setup_lines [llength [regexp -all -inline -line {^\s*\S.*$} $setup_text]]
  puts $channel "sdc_unmatched $warnings"
  puts $channel "check_setup_lines $setup_lines"
  puts "Constraints: $warnings names matched nothing, $setup_lines lines from the setup check"
}

# Count hold cells by the class of path that they serve
# A hold cell is one that hold repair inserted (named hold*). Each chain of
# them is followed back to its real driver and forward to its real sinks, and
# the chain's cells go to the first class that applies: a port at either end,
# an SRAM input, a scan-in pin of a flop, or any other pin.
proc hold_cell_lines {channel} {
  set block [ord::get_db_block]
  set counts [dict create port 0 sram 0 scan 0 other 0]
  set sink_pins [dict create]
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} {
      continue
    }
    set class other
    set ends {}

    # Walk back to the driver
    set current $inst
    while 1 {
      set input_net {}
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set input_net [$iterm getNet]
        }
      }
      if {$input_net eq ""} {
        break
      }
      if {[llength [$input_net getBTerms]] > 0} {
        lappend ends port
        break
      }
      set driver {}
      foreach iterm [$input_net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} {
        break
      }
      set current $driver
    }

    # Walk forward to the sinks
    set frontier [list $inst]
    set visited 0
    while {[llength $frontier] > 0 && $visited < 1000} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      incr visited
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          lappend ends port
        }
        foreach sink [$net getITerms] {
          if {![$sink isInputSignal]} {
            continue
          }
          set sink_inst [$sink getInst]
          if {[string match hold* [$sink_inst getName]]} {
            lappend frontier $sink_inst
          } elseif {[[$sink_inst getMaster] isBlock]} {
            lappend ends sram
            dict incr sink_pins "macro/[regsub {\[.*} [[$sink getMTerm] getName] {}]"
          } else {
            set pin [[$sink getMTerm] getName]
            if {$pin eq "SI"} {
              lappend ends scan
            }
            dict incr sink_pins "[regsub {x[0-9p]+_ASAP7.*} [[$sink_inst getMaster] getName] {}]/$pin"
          }
        }
      }
    }
    foreach candidate {port sram scan} {
      if {$candidate in $ends} {
        set class $candidate
        break
      }
    }
    dict incr counts $class
  }
  set total 0
  foreach class {port sram scan other} {
    set count [dict get $counts $class]
    incr total $count
    puts $channel "hold_cells_$class $count"
  }
  puts $channel "hold_cells_total $total"
  foreach {pin count} [lsort -stride 2 -index 1 -integer -decreasing [dict get $sink_pins]] {
    if {$count >= 50} {
      puts $channel "hold_cell_sink $pin $count"
    }
  }
}
