# Decap insertion

# Read a comma-separated table into a list of dicts
proc read_table {path} {
  set handle [open $path]
  set header {}
  set rows {}
  while {[gets $handle line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      continue
    }
    set row [dict create]
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  close $handle
  if {![llength $rows]} {
    error "$path holds no rows"
  }
  return $rows
}

# Place decap in the free runs of each region up to its target
# Runs beside a clock buffer come first, then the shortest runs, so that the
# long runs, where a later base-layer fix would place its cells, stay plain
# filler. A region gets decap on at most max_share of its free area.
proc insert_region_decap {tiles_path cells_path flavour max_share} {
  global block dbu
  set db [ord::get_db]

  # Decap masters, widest first
  set masters {}
  foreach row [read_table $cells_path] {
    if {[dict get $row flavour] ne $flavour} {
      continue
    }
    set master [$db findMaster [dict get $row cell]]
    if {$master eq "NULL"} {
      error "decap master [dict get $row cell] not in the libraries"
    }
    lappend masters [list [$master getWidth] $master [dict get $row cap_ff_tt]]
  }
  set masters [lsort -integer -decreasing -index 0 $masters]
  set narrowest [lindex $masters end 0]

  # Row segments and the padded masters
  set site_width 0
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
  }
  set padded [dict create]
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      dict set padded [$master getName] [expr {$signal_pins >= 6}]
    }
  }

  # Occupied spans in each row
  # A padded cell keeps its free site on each side, and a macro blocks every
  # row that it overlaps.
  set occupied [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict for {y spans} $segments {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
          dict lappend occupied $y [list [$box xMin] [$box xMax]]
        }
      }
      continue
    }
    set pad [expr {[dict get $padded [$master getName]] ? $site_width : 0}]
    dict lappend occupied [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}]]
  }

  # Clock buffers and gates
  set clock_boxes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend clock_boxes [[$iterm getInst] getBBox]
      }
    }
  }
  set reach [expr {round(2.0 * $dbu)}]

  # Free runs, split at region edges
  set tiles [read_table $tiles_path]
  set tile_size [expr {round(([dict get [lindex $tiles 0] x1_um] - [dict get [lindex $tiles 0] x0_um]) * $dbu)}]
  set runs [dict create]
  set free_area [dict create]
  dict for {y spans} $segments {
    set taken [lsort -integer -index 0 [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]]
    foreach span $spans {
      lassign $span low high orient
      set cursor $low
      foreach cell [concat $taken [list [list $high $high]]] {
        lassign $cell cell_low cell_high
        if {$cell_low > $cursor} {
          set end [expr {min($cell_low, $high)}]
          set start $cursor
          while {$start < $end} {
            set column [expr {$start / $tile_size}]
            set boundary [expr {($column + 1) * $tile_size}]
            set boundary [expr {$low + (($boundary - $low + $site_width - 1) / $site_width) * $site_width}]
            set stop [expr {min($end, $boundary)}]
            set key [list $column [expr {$y / $tile_size}]]
            set near 0
            foreach clock_box $clock_boxes {
              if {abs([$clock_box yMin] - $y) <= $row_height && $start < [$clock_box xMax] + $reach
                  && $stop > [$clock_box xMin] - $reach} {
                set near 1
                break
              }
            }
            dict lappend runs $key [list $near [expr {$stop - $start}] $start $stop $y $orient]
            dict incr free_area $key [expr {$stop - $start}]
            set start $stop
          }
        }
        set cursor [expr {max($cursor, min($cell_high, $high))}]
        if {$cursor >= $high} {
          break
        }
      }
    }
  }

  # Fill each region's runs
  set count 0
  set placed_cap 0.0
  set placed_area 0
  set target_total 0.0
  set capped 0
  foreach tile $tiles {
    set key [list [expr {round([dict get $tile x0_um] * $dbu) / $tile_size}] \
      [expr {round([dict get $tile y0_um] * $dbu) / $tile_size}]]
    set target [dict get $tile target_ff]
    set target_total [expr {$target_total + $target}]
    if {![dict exists $runs $key]} {
      continue
    }
    set limit [expr {$max_share * [dict get $free_area $key]}]
    set used 0
    set cap 0.0
    set ordered [lsort -integer -index 1 [dict get $runs $key]]
    set ordered [lsort -integer -decreasing -index 0 $ordered]
    foreach run $ordered {
      lassign $run near length start stop y orient
      set x $start
      while {$cap < $target} {
        set chosen ""
        foreach entry $masters {
          lassign $entry width master cell_cap
          if {$x + $width <= $stop && $used + $width <= $limit} {
            set chosen $entry
            break
          }
        }
        if {$chosen eq ""} {
          break
        }
        lassign $chosen width master cell_cap
        set inst [odb::dbInst_create $block $master [format "decap_%d" $count]]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr count
        incr used $width
        set x [expr {$x + $width}]
        set cap [expr {$cap + $cell_cap}]
      }
      if {$cap >= $target || $used + $narrowest > $limit} {
        break
      }
    }
    if {$cap < $target} {
      incr capped
    }
    set placed_cap [expr {$placed_cap + $cap}]
    incr placed_area $used
  }
  return [list $count $placed_cap $target_total $capped [expr {double($placed_area) * $row_height / $dbu / $dbu}]]
}
