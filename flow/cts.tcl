# Clock tree stage

set input_db $::env(PNR_DIR)/wseg.place.odb
source flow/setup.tcl
source flow/rules.tcl
source flow/report.tcl
set stage_start [clock seconds]

# Take the SRAM clock pins off the clock nets
# The tree builder would give the macros a tree of their own, clocked well
# before the registers that they feed. Each pin goes back onto a leaf of the
# register tree after the build.
set sram_clocks [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock net"
  }
  dict set sram_clocks [$inst getName] [$net getName]
  $pin disconnect
}
puts "Took [dict size $sram_clocks] SRAM clock pins off their nets"

# Build the trees
# SLVT buffers keep the insertion delay, and with it the spread between
# corners, low. Bounds on skew and register clock slew, where the tree builder
# takes them, come from the router's settings in the environment.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set tree_options [expr {[info exists ::env(PNR_CTS_OPTIONS)] ? $::env(PNR_CTS_OPTIONS) : ""}]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}$tree_options
set_propagated_clock [all_clocks]

# Hang each SRAM on the register tree
# Each macro gets copies of the nearest leaf buffer and the two tree buffers
# above it, fed from the same net and spread evenly from the top copy's place
# to the front of the clock pin. The macro so sees the levels and
# nearly the delay of the leaf registers. The search runs down from the net
# that fed the macro, through tree buffers only, which keeps the macro behind
# the same clock gate as before.
# Find the leaf buffers below a clock net
proc leaf_buffers {root_name} {
  global block
  set leaves {}
  set queue [list [$block findNet $root_name]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} {
        continue
      }
      set drives_register 0
      foreach load [$next getITerms] {
        set load_master [[$load getInst] getMaster]
        if {[[$load getMTerm] getSigType] eq "CLOCK" && ![string match ICG* [$load_master getName]]} {
          set drives_register 1
          break
        }
      }
      if {$drives_register} {
        lappend leaves $inst
      } else {
        lappend queue $next
      }
    }
  }
  return $leaves
}

# Find the cell that drives a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# List a leaf buffer and the tree buffers above it, top first
proc buffer_chain {leaf levels} {
  set chain [list $leaf]
  while {[llength $chain] < $levels} {
    set above [net_driver [[[lindex $chain 0] findITerm A] getNet]]
    if {$above eq "NULL" || ![string match BUF* [[$above getMaster] getName]]} {
      break
    }
    set chain [linsert $chain 0 $above]
  }
  return $chain
}

# Find the leaves of each clock that fed a macro
set leaves [dict create]
foreach root_name [lsort -unique [dict values $sram_clocks]] {
  dict set leaves $root_name [leaf_buffers $root_name]
}

# Pick the nearest leaf for each macro
set macro_index 0
set chain_levels 3
set halo_dbu [expr {round(($macro_halo_x + 0.5) * $dbu)}]
dict for {name root_name} $sram_clocks {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach leaf [dict get $leaves $root_name] {
    lassign [[$leaf findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no leaf buffer of $root_name found for $name"
  }
  set chain [buffer_chain $best $chain_levels]
  set net [[[lindex $chain 0] findITerm A] getNet]

  # Find the front of the clock pin, in the channel
  set box [$inst getBBox]
  set leaf_master [$best getMaster]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set end_x [expr {[$box xMin] - $halo_dbu - [$leaf_master getWidth]}]
  } else {
    set end_x [expr {[$box xMax] + $halo_dbu}]
  }
  set end_y [expr {$pin_y - [$leaf_master getHeight] / 2}]
  lassign [[lindex $chain 0] getLocation] start_x start_y

  # Copy the chain along the line to the pin
  set count [llength $chain]
  set level 0
  foreach original $chain {
    set share [expr {$count == 1 ? 1.0 : double($level) / ($count - 1)}]
    set x [expr {round($start_x + $share * ($end_x - $start_x))}]
    set y [expr {round($start_y + $share * ($end_y - $start_y))}]
    set buffer [odb::dbInst_create $block [$original getMaster] clkbuf_sram_${macro_index}_$level]
    set output [odb::dbNet_create $block clknet_sram_${macro_index}_$level]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    incr level
  }
  $pin connect $net
  puts [format "  %s clk through %d buffers, nearest leaf %s %.1f um away" $name $count \
    [$best getName] [expr {double($best_distance) / $dbu}]]
  incr macro_index
}

# Legalize the tree cells
pad_wide_cells
detailed_placement
check_placement
global_connect

# Time against the built tree
# The constraints are read again so that the port budgets count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set report $pnr_dir/reports/cts.rpt
set channel [open $report w]
puts $channel "# before repair"
clock_lines $channel
timing_lines $channel

# Repair setup, then hold
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# Legalize the repair cells
pad_wide_cells
detailed_placement
check_placement
global_connect

# Report the tree and the timing
estimate_parasitics -placement
puts $channel "# after repair"
clock_lines $channel
timing_lines $channel
set slvt_share [vt_lines $channel]
puts $channel "stage_seconds [expr {[clock seconds] - $stage_start}]"
close $channel
tee -file $report -append {report_clock_skew -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 1 -format end}
tee -file $report -append {report_checks -path_delay min -group_path_count 1 -format end}
if {$slvt_share > 25.0} {
  error "SLVT cells are [format %.1f $slvt_share]% of the instances, over the 25% budget"
}

write_db $pnr_dir/wseg.cts.odb
write_def $pnr_dir/wseg.cts.def
