# Layout rule check

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Take the settings
# Trunk wire below M6 may lie within 0.5 um of one of the net's own pins. That
# holds a via stack, its landing pads and a jog of some ten tracks to an access
# point, but no run along a layer.
set pnr_dir [setting PNR_DIR build/pnr]
set check_dir [setting CHECK_DIR build/checks]
set db_file [setting RULE_DB $pnr_dir/wseg.final.odb]
set report_file [setting RULE_REPORT $check_dir/rules.rpt]
set mutate_dir [setting RULE_MUTATE ""]
set clock_ports [setting RULE_CLOCK_PORTS {core_clk ring_clk}]
set pin_reach_um [setting RULE_PIN_REACH 0.5]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set_thread_count [setting CHECK_THREADS 4]

set reserved_layer_name M7
set reserved_period 3
set trunk_layer_names {M6 M7}
set offender_limit 10

# Read the routed design
if {![file exists $db_file]} {
  error "no routed database $db_file"
}
puts "rule check: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set reserved_layer [$tech findLayer $reserved_layer_name]
set half_width [expr {[$reserved_layer getWidth] / 2}]

# Take the M7 grid from the kit
# The tracks are counted from the die's west edge, so the grid is rebuilt
# from the kit's offset and pitch and then compared with the design's own.
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set channel [open $tracks_file]
set tracks_text [read $channel]
close $channel
if {![regexp "make_tracks $reserved_layer_name -x_offset (\\S+) -x_pitch (\\S+)" $tracks_text -> offset_um pitch_um]} {
  error "no $reserved_layer_name grid in $tracks_file"
}
set track_first [expr {[$die xMin] + round($offset_um * $dbu)}]
set track_pitch [expr {round($pitch_um * $dbu)}]
set track_count [expr {([$die xMax] - $track_first) / $track_pitch + 1}]
set reserved_pitch [expr {$reserved_period * $track_pitch}]
set design_tracks [[$block findTrackGrid $reserved_layer] getGridX]
set grid_matches [expr {[llength $design_tracks] == $track_count
  && [lindex $design_tracks 0] == $track_first
  && [lindex $design_tracks 1] - [lindex $design_tracks 0] == $track_pitch}]
puts [format "rule check: %d %s tracks from x = %.3f um at %.3f um pitch, every %d reserved" \
  $track_count $reserved_layer_name [expr {double($track_first) / $dbu}] $pitch_um $reserved_period]

# Find the reserved track under a span of x
# Returns the track's index, or -1 when the span misses every reserved
# footprint. Touching a footprint's edge is not counted.
proc reserved_track {x_low x_high} {
  global track_first reserved_pitch half_width track_count reserved_period
  set slot [expr {int(floor(double($x_low - $half_width - $track_first) / $reserved_pitch)) + 1}]
  if {$slot < 0} {
    set slot 0
  }
  set x [expr {$track_first + $slot * $reserved_pitch}]
  set index [expr {$slot * $reserved_period}]
  if {$index < $track_count && $x - $half_width < $x_high && $x + $half_width > $x_low} {
    return $index
  }
  return -1
}

# Note a shape that lies on a reserved track
set track_offenders {}
proc check_box {what layer x_low y_low x_high y_high} {
  global reserved_layer track_offenders dbu
  if {$layer ne $reserved_layer} {
    return
  }
  set index [reserved_track $x_low $x_high]
  if {$index < 0} {
    return
  }
  lappend track_offenders [format "%s (%.3f %.3f) (%.3f %.3f) on track %d" $what \
    [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] \
    [expr {double($x_high) / $dbu}] [expr {double($y_high) / $dbu}] $index]
}

# Check the M7 boxes of a via placed at a point
proc check_via {what via x y} {
  foreach box [$via getBoxes] {
    check_box $what [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# Check signal wires
puts "rule check: signal wires on reserved tracks"
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set wire_count 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wire_count
  set what "net [$net getName]"
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      check_via "$what via [$via getName]" $via $x $y
    } else {
      check_box "$what wire" [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# Check special wires
puts "rule check: special wires on reserved tracks"
set special_count 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr special_count
      set what "special net [$net getName]"
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        check_via "$what via [$via getName]" $via $x $y
      } else {
        check_box "$what wire" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Check block pins
puts "rule check: pins on reserved tracks"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      check_box "pin [$bterm getName]" [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# Collect the M7 pin and obstruction boxes of each master
set master_boxes [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {![$box isVia] && [$box getTechLayer] eq $reserved_layer} {
            lappend boxes [list "pin [$mterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {![$box isVia] && [$box getTechLayer] eq $reserved_layer} {
        lappend boxes [list obstruction [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $boxes]} {
      dict set master_boxes [$master getName] $boxes
    }
  }
}
puts "rule check: [dict size $master_boxes] masters have $reserved_layer_name shapes"

# Check instance pins and obstructions
set rect [odb::Rect]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $master_boxes $master_name]} {
    continue
  }
  set transform [$inst getTransform]
  foreach box [dict get $master_boxes $master_name] {
    lassign $box kind x_low y_low x_high y_high
    $rect init $x_low $y_low $x_high $y_high
    $transform apply $rect
    check_box "instance [$inst getName] $kind" $reserved_layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# Check obstructions and fill
# An obstruction of exactly a reserved footprint over the die's height is the
# reservation itself, so it is counted apart and not as a shape.
set reservations 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer eq $reserved_layer} {
    set index [reserved_track [$box xMin] [$box xMax]]
    set x [expr {$track_first + $index * $track_pitch}]
    if {$index >= 0 && [$box xMin] == $x - $half_width && [$box xMax] == $x + $half_width
        && [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
      incr reservations
      continue
    }
  }
  check_box obstruction $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach fill [$block getFills] {
  set box [$fill getRect]
  check_box fill [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set reserved_count [expr {($track_count + $reserved_period - 1) / $reserved_period}]
puts "rule check: [llength $track_offenders] shapes on reserved tracks, $reservations of $reserved_count reserved tracks obstructed"

# Sort a master into repeater, clock gate or load
proc cell_role {master_name} {
  if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
    return repeater
  }
  if {[regexp {^ICG} $master_name]} {
    return gate
  }
  return load
}

# Walk the clock network from the clock ports
# The walk passes buffers, inverters and clock gates. A trunk net is one whose
# loads are all buffers or inverters, so the nets into registers, macros and
# clock gates form the last level.
set queue {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no clock port $port"
  }
  lappend queue [$bterm getNet]
}
set clock_nets [dict create]
set trunks {}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [$net getName]]} {
    continue
  }
  dict set clock_nets [$net getName] 1
  set trunk 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      set trunk 0
    }
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set role [cell_role [[$inst getMaster] getName]]
    if {$role ne "repeater"} {
      set trunk 0
    }
    if {$role eq "load"} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$trunk && $loads} {
    lappend trunks $net
  }
}
if {![llength $trunks]} {
  error "no clock trunk net found from $clock_ports"
}
puts "rule check: [dict size $clock_nets] clock nets, [llength $trunks] trunks"

# Tell whether a box lies inside one of some pin boxes
proc near_pin {pins x_low y_low x_high y_high} {
  foreach pin $pins {
    lassign $pin pin_x_low pin_y_low pin_x_high pin_y_high
    if {$x_low >= $pin_x_low && $y_low >= $pin_y_low && $x_high <= $pin_x_high && $y_high <= $pin_y_high} {
      return 1
    }
  }
  return 0
}

# Check the trunks' layers
# A shape below M6 passes only inside the box of one of the net's own pins,
# grown by the pin reach. Wire length is the centre line, the long side less
# the width.
set reach [expr {round($pin_reach_um * $dbu)}]
set trunk_lengths [dict create]
set stray_lengths [dict create]
set stray_offenders {}
set stray_nets {}
foreach net $trunks {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock trunk [$net getName] has no routed wire"
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer_names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      set length 0
      set label "via [$via getName]"
    } else {
      set layer_names [list [[$shape getTechLayer] getName]]
      set long [expr {max([$shape getDX], [$shape getDY])}]
      set short [expr {min([$shape getDX], [$shape getDY])}]
      set length [expr {$long - $short}]
      set label "[lindex $layer_names 0] wire"
      dict incr trunk_lengths [lindex $layer_names 0] $length
    }
    set on_trunk_layers 1
    foreach name $layer_names {
      if {$name ni $trunk_layer_names} {
        set on_trunk_layers 0
      }
    }
    if {$on_trunk_layers || [near_pin $pins [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      continue
    }
    if {[llength $layer_names] == 1} {
      dict incr stray_lengths [lindex $layer_names 0] $length
    }
    if {[$net getName] ni $stray_nets} {
      lappend stray_nets [$net getName]
    }
    lappend stray_offenders [list $length [format "net %s %s (%.3f %.3f) (%.3f %.3f)" [$net getName] $label \
      [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] \
      [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}]]]
  }
}
set stray_offenders [lmap offender [lsort -integer -decreasing -index 0 $stray_offenders] {lindex $offender 1}]
puts "rule check: [llength $stray_offenders] trunk shapes off $trunk_layer_names beyond $pin_reach_um um of a pin, on [llength $stray_nets] nets"

# Find the padded masters
# A signal pin is any pin that is not a supply, as the padding counts them.
proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# Collect the row segments and the cells in each row
# Fillers hold no logic and may fill a padding gap, so they are left out.
# Taps stay, since a padded cell keeps its free site from every other cell.
set site_width 0
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
  set site_width [[$row getSite] getWidth]
}
set padded_masters [dict create]
set row_cells [dict create]
set padded_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$master getName]
  if {![dict exists $padded_masters $name]} {
    dict set padded_masters $name [expr {[signal_pins $master] >= 6}]
  }
  set padded [dict get $padded_masters $name]
  incr padded_count $padded
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $padded [$inst getName]]
}

# Find the row segment that holds a span
proc segment_of {y x_low x_high} {
  global segments
  if {![dict exists $segments $y]} {
    return -1
  }
  set index 0
  foreach segment [dict get $segments $y] {
    lassign $segment low high
    if {$x_low >= $low && $x_high <= $high} {
      return $index
    }
    incr index
  }
  return -1
}

# Check the gap on each side of every padded cell
set pad_count 0
set pad_offenders {}
set off_row 0
dict for {y cells} $row_cells {
  set previous {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x_low x_high padded name
    set segment [segment_of $y $x_low $x_high]
    if {$segment < 0} {
      incr off_row
      lappend pad_offenders [format "%s at (%.3f %.3f) outside every row" $name \
        [expr {double($x_low) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $previous]} {
      lassign $previous previous_low previous_high previous_padded previous_name previous_segment
      set gap [expr {$x_low - $previous_high}]
      if {$segment == $previous_segment && ($padded || $previous_padded) && $gap < $site_width} {
        incr pad_count
        lappend pad_offenders [format "%s and %s %.3f um apart at (%.3f %.3f)" $previous_name $name \
          [expr {double($gap) / $dbu}] [expr {double($x_low) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    set previous [list $x_low $x_high $padded $name $segment]
  }
}
set padded_master_count 0
dict for {name padded} $padded_masters {
  incr padded_master_count $padded
}
puts "rule check: $padded_count instances of $padded_master_count padded masters, $pad_count gaps under one site, $off_row cells outside the rows"

# Write a bad copy instead, when asked
# An M7 box goes onto a reserved track, a 20 um M4 wire onto a clock trunk,
# and one padded cell is moved against its west neighbour. The lines that the
# check must then report are written beside the copy.
if {$mutate_dir ne ""} {
  file mkdir $mutate_dir
  set expected {}

  # Put a supply box on a reserved track
  set index [expr {($reserved_count / 2) * $reserved_period}]
  set x [expr {$track_first + $index * $track_pitch}]
  set y [expr {([$die yMin] + [$die yMax]) / 2}]
  set supply [odb::dbSWire_create [$block findNet VDD] ROUTED]
  odb::dbSBox_create $supply $reserved_layer [expr {$x - $half_width}] $y \
    [expr {$x + $half_width}] [expr {$y + 5 * $dbu}] STRIPE
  lappend expected "special net VDD wire"

  # Add a stray wire to the first trunk
  set trunk [lindex $trunks 0]
  set box [[$trunk getWire] getBBox]
  set stray_layer [$tech findLayer M4]
  set stray_net [odb::dbNet_create $block check_rules_stray]
  set stray_wire [odb::dbWire_create $stray_net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $stray_wire
  $encoder newPath $stray_layer ROUTED
  $encoder addPoint [$box xMin] [$box yMin]
  $encoder addPoint [expr {[$box xMin] + 20 * $dbu}] [$box yMin]
  $encoder end
  [$trunk getWire] append $stray_wire
  odb::dbNet_destroy $stray_net
  lappend expected "net [$trunk getName] M4 wire"

  # Move a padded cell against its neighbour
  set moved ""
  dict for {y cells} $row_cells {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell x_low x_high padded name
      if {$padded && [llength $previous] && $x_low - [lindex $previous 1] >= $site_width
          && [segment_of $y [lindex $previous 0] $x_low] >= 0} {
        set inst [$block findInst $name]
        lassign [$inst getLocation] inst_x inst_y
        $inst setLocation [expr {$inst_x - ($x_low - [lindex $previous 1])}] $inst_y
        set moved "[lindex $previous 3] and $name 0.000 um apart"
        break
      }
      set previous $cell
    }
    if {$moved ne ""} {
      break
    }
  }
  if {$moved eq ""} {
    error "no padded cell to move"
  }
  lappend expected $moved

  # Write the copy and the lines to expect
  write_db $mutate_dir/wseg.final.odb
  set channel [open $mutate_dir/rules_expected.txt w]
  puts $channel [join $expected \n]
  close $channel
  puts "rule check: bad copy in $mutate_dir/wseg.final.odb"
  puts [join $expected \n]
  exit 0
}

# Write the report
# The report lists the first few offenders of each rule, and a file beside it
# lists them all.
file mkdir [file dirname $report_file]
set offenders_file [file rootname $report_file]_offenders.txt
set channel [open $report_file w]
set offenders_channel [open $offenders_file w]
proc offender_lines {label lines} {
  global channel offenders_channel offender_limit
  foreach line [lrange $lines 0 [expr {$offender_limit - 1}]] {
    puts $channel "  $line"
  }
  if {[llength $lines] > $offender_limit} {
    puts $channel "  ... [expr {[llength $lines] - $offender_limit}] more"
  }
  foreach line $lines {
    puts $offenders_channel "$label $line"
  }
}
set failures {}
puts $channel "database $db_file"

puts $channel "reserved_tracks $reserved_count of $track_count $reserved_layer_name"
puts $channel [format "reserved_track_grid first_um %.3f pitch_um %.3f period %d die_west_um %.3f" \
  [expr {double($track_first) / $dbu}] $pitch_um $reserved_period [expr {double([$die xMin]) / $dbu}]]
puts $channel "track_grid_matches_kit $grid_matches"
puts $channel "reservation_obstructions $reservations"
puts $channel "wires_checked $wire_count special_boxes_checked $special_count"
puts $channel "shapes_on_reserved_tracks [llength $track_offenders]"
offender_lines reserved_track $track_offenders
if {!$grid_matches || $reservations != $reserved_count || [llength $track_offenders]} {
  lappend failures reserved_tracks
}

puts $channel "clock_nets [dict size $clock_nets] trunk_nets [llength $trunks]"
set total 0.0
foreach name [lsort [dict keys $trunk_lengths]] {
  set length [expr {double([dict get $trunk_lengths $name]) / $dbu}]
  set total [expr {$total + $length}]
  puts $channel [format "trunk_wire %s %.1f um" $name $length]
}
puts $channel [format "trunk_wire total %.1f um" $total]
puts $channel "trunk_pin_reach_um $pin_reach_um"
foreach name [lsort [dict keys $stray_lengths]] {
  puts $channel [format "trunk_stray_wire %s %.1f um" $name [expr {double([dict get $stray_lengths $name]) / $dbu}]]
}
puts $channel "trunk_stray_shapes [llength $stray_offenders] nets [llength $stray_nets], longest first"
offender_lines trunk $stray_offenders
if {[llength $stray_offenders]} {
  lappend failures clock_trunks
}

puts $channel "padded_masters_used $padded_master_count padded_instances $padded_count"
puts $channel "padding_violations $pad_count cells_outside_rows $off_row"
offender_lines padding $pad_offenders
if {[llength $pad_offenders]} {
  lappend failures padding
}

puts $channel [expr {[llength $failures] ? "FAIL [join $failures]" : "PASS"}]
close $channel
close $offenders_channel

# Print the report and end
set channel [open $report_file]
puts -nonewline [read $channel]
close $channel
puts "rule check: report in $report_file, every offender in $offenders_file"
if {[llength $failures]} {
  exit 1
}
