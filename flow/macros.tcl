# Macro rows

# Find the banks by master and name
set bank_masters {ctx fakeram_256x128 sgl fakeram_256x128 wqe fakeram_256x64 rrq fakeram7_64x256}
set banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $macro_masters $master] < 0} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_(ctx|sgl|wqe|rrq)_sram} $name -> kind]
      || ![regexp {g_bank\\?\[(\d+)\\?\]} $name -> number]} {
    error "macro $name is no bank of the plan"
  }
  if {[dict get $bank_masters $kind] ne $master} {
    error "macro $name is a $master, not a [dict get $bank_masters $kind]"
  }
  dict set banks $kind$number $inst
}

# Rows from west to east, one slot a column
# The two WQE banks of a slot stack, the first against the core edge.
set north_row {{wqe0 wqe1} {wqe2 wqe3} ctx0 ctx1 rrq0 sgl0 sgl1 sgl2 sgl3}
set south_row {{wqe4 wqe5} {wqe6 wqe7} ctx2 ctx3 rrq1 sgl4 sgl5 sgl6 sgl7}

# Warn of banks that the netlist lacks
# Their slots stay empty, so that the outline and the other banks keep the
# places of the full design.
foreach bank [concat {*}$north_row {*}$south_row] {
  if {![dict exists $banks $bank]} {
    puts "WARNING: bank $bank is missing from the netlist, its slot stays empty"
  }
}

# Place one row
# Even slots are mirrored (MY) with their pins east, odd slots stay R0 with
# pins west. So every even slot and the next face one channel, and odd and even
# slots stand back to back. Each pin edge is moved east until the 24 nm pins
# sit midway between M5 tracks. The router then reaches them along M4; pins
# centred on M5 tracks took a via from above, which left M4 shapes narrower
# than the deck's 44 nm.
# Back-to-back macros and the two banks of a WQE stack keep at least
# $macro_gap apart, because their M4 obstructions count as wide metal and need
# 72 nm from each other and from the neighbour's supply stripes.
set track_dbu [expr {round(0.048 * $dbu)}]
set pin_offset_dbu [expr {round(0.012 * $dbu)}]
set halo_x_dbu [expr {round($macro_halo_x * $dbu)}]
set halo_y_dbu [expr {round($macro_halo_y * $dbu)}]
set gap_dbu [expr {round($macro_gap * $dbu)}]
set stack_gap_dbu [expr {(($gap_dbu + $track_dbu - 1) / $track_dbu) * $track_dbu}]
proc place_macro_row {slots edge} {
  global block dbu banks bank_masters core_llx core_lly core_ury macro_west_offset macro_channels
  global track_dbu pin_offset_dbu halo_x_dbu halo_y_dbu gap_dbu stack_gap_dbu
  set x [expr {round(($core_llx + $macro_west_offset) * $dbu)}]
  set index 0
  foreach slot $slots {
    set orient [expr {$index % 2 == 0 ? "MY" : "R0"}]
    set kind [string trimright [lindex $slot 0] 0123456789]
    set master [[ord::get_db] findMaster [dict get $bank_masters $kind]]
    set width [$master getWidth]
    set height [$master getHeight]
    if {$orient eq "R0"} {
      set x [expr {(($x + $track_dbu - 1) / $track_dbu) * $track_dbu + $track_dbu / 2}]
    } else {
      if {$index > 0} {
        incr x $gap_dbu
      }
      set edge_x [expr {$x + $width - 2 * $pin_offset_dbu}]
      set x [expr {(($edge_x + $track_dbu - 1) / $track_dbu) * $track_dbu + 2 * $pin_offset_dbu - $width + $track_dbu / 2}]
    }
    set level 0
    foreach bank $slot {
      if {![dict exists $banks $bank]} {
        incr level
        continue
      }
      set inst [dict get $banks $bank]
      set offset [expr {$level * ($height + $stack_gap_dbu)}]
      if {$edge eq "north"} {
        set y [expr {round($core_ury * $dbu) - $offset - $height}]
      } else {
        set y [expr {round($core_lly * $dbu) + $offset}]
      }
      place_macro -macro_name [$inst getName] -orientation $orient -exact \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      $inst setPlacementStatus FIRM
      odb::dbBox_create $inst $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
      incr level
    }
    set x [expr {$x + $width}]
    if {$index % 2 == 0} {
      set x [expr {$x + round([lindex $macro_channels [expr {$index / 2}]] * $dbu)}]
    }
    incr index
  }
  return [expr {double($x) / $dbu}]
}

set north_end [place_macro_row $north_row north]
set south_end [place_macro_row $south_row south]

# Report the rows and the band between them
set band_low $core_lly
set band_high $core_ury
set middle_dbu [expr {round(($core_lly + $core_ury) / 2 * $dbu)}]
dict for {bank inst} $banks {
  set box [$inst getBBox]
  if {[$box yMax] < $middle_dbu} {
    set band_low [expr {max($band_low, double([$box yMax]) / $dbu)}]
  } else {
    set band_high [expr {min($band_high, double([$box yMin]) / $dbu)}]
  }
}
set rows_end [expr {max($north_end, $south_end)}]
puts [format "Macro rows end at x = %.2f um, logic band y = %.2f to %.2f um (%.2f um high)" \
  $rows_end $band_low $band_high [expr {$band_high - $band_low}]]
if {$band_high - $band_low < 20.0 || $rows_end > $core_urx - 20.0} {
  error "the core is too small for the macro rows"
}

# Cap the cell density in line with each channel
# The channels' wires turn into the logic band right in front of them, and
# after the clock tree the global router overflowed there, in the band before
# the read-request channel and at the mouth of a scatter-list channel. A cap
# over each channel's column, the whole core high, leaves them room.
set channel_density 35
set columns {}
dict for {bank inst} $banks {
  set box [$inst getBBox]
  if {[$box yMin] >= $middle_dbu} {
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set columns [lsort -integer -index 0 -unique $columns]
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  set gap [expr {[lindex $east 0] - [lindex $west 1]}]
  if {$gap < 4 * $dbu} {
    continue
  }
  create_blockage -max_density $channel_density -region [list \
    [expr {double([lindex $west 1]) / $dbu}] $core_lly [expr {double([lindex $east 0]) / $dbu}] $core_ury]
  puts [format "Channel at x = %.2f to %.2f um, cell density at most %d%%" \
    [expr {double([lindex $west 1]) / $dbu}] [expr {double([lindex $east 0]) / $dbu}] $channel_density]
}
