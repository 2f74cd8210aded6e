# Manufacturing rules

# Reserve every third M7 track for feedthroughs
# Each obstruction covers exactly the wire's footprint on the track, full die
# height. A wider one would push the free tracks' wires into the wide-metal
# spacing of the obstruction and leave no legal M7 track at all.
proc reserve_tracks {} {
  global block reserved_track_layer reserved_track_period
  set layer [[ord::get_db_tech] findLayer $reserved_track_layer]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set half_width [expr {[$layer getWidth] / 2}]
  set die [$block getDieArea]
  set count 0
  for {set index 0} {$index < [llength $tracks]} {incr index $reserved_track_period} {
    set x [lindex $tracks $index]
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
      [expr {$x + $half_width}] [$die yMax]
    incr count
  }
  puts "Reserved $count of [llength $tracks] $reserved_track_layer tracks"
}

# Pad cells with six or more signal pins
# The padding lives in the session, not in the database, so call this before
# every legalization.
proc pad_wide_cells {} {
  set masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {![$master isCore]} {
        continue
      }
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {$signal_pins >= 6} {
        lappend masters [$master getName]
      }
    }
  }
  set_placement_padding -masters $masters -left 1 -right 1
  puts "Padded [llength $masters] masters with six or more signal pins by one site each side"
}

# Mark every net of the clock network as a clock net
# The timer's clock network is the reference, so nets behind clock gates and
# nets that the tree builder did not make are marked too.
proc mark_clock_nets {} {
  global block
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set marked 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set clocked 0
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $sources} {
        set clocked 1
      }
    }
    foreach iterm [$net getITerms] {
      if {!$clocked && [$iterm isOutputSignal]} {
        set clocked [sta::is_clock [get_pins [$iterm getName]]]
      }
    }
    if {$clocked && [$net getSigType] ne "CLOCK"} {
      $net setSigType CLOCK
      incr marked
    }
  }
  puts "Marked $marked more nets of the clock network as clock nets"
}

# List the clock trunks
# A trunk is a clock net whose loads are only buffers and inverters. A net into
# a clock gate's clock pin belongs to the last level, as does one into a
# register or macro.
proc clock_trunk_nets {} {
  global block
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      lappend trunks $net
    }
  }
  return $trunks
}

# Keep clock trunks on M6 and M7
# The layer range of clock nets binds the global router only. Where the
# router offers a setting for single nets, it holds the trunks in detailed
# routing and repair too.
proc route_clock_trunks {} {
  global clock_trunk_layers
  mark_clock_nets
  set trunks [clock_trunk_nets]
  set_routing_layers -clock $clock_trunk_layers
  if {[llength [info procs hold_net_layers]]} {
    set names {}
    foreach net $trunks {
      lappend names [$net getName]
    }
    hold_net_layers $names $clock_trunk_layers
  } else {
    puts "WARNING: no setting for single nets, the trunks' layers bind global routing only"
  }
  puts "Clock trunks on $clock_trunk_layers: [llength $trunks] nets"
  return [llength $trunks]
}
