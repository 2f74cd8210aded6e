# Scan chain stitching

# Follow a net back through buffers, inverters and clock gates to the input
# port that drives it. Returns the port name, or "" where logic drives it.
proc scan_source_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Find the next link of a chain from a net: the one SI pin or scan output that
# the net reaches through buffers and inverters. Returns a list of {kind object
# inverted}, which holds one entry on a sound chain.
proc scan_next_link {net} {
  set found {}
  set queue [list $net 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[regexp {^(BUF|INV|HB)} $master -> kind]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet] [expr {$inverted ^ ($kind eq "INV")}]
          }
        }
      }
    }
  }
  return $found
}

# Trace every chain from its scan input and check it. Returns a dict of chain
# number to {flop inverted} pairs, and stops with every fault found.
proc check_scan_chains {block} {
  set faults {}
  set chains {}
  set visited {}

  # Every scan enable and clock gate test enable must come from scan_en
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match ICG* $master]} continue
    set source [scan_source_port [[$inst findITerm SE] getNet]]
    if {$source ne "scan_en"} {
      lappend faults "[$inst getName]/SE is driven from '$source', not scan_en"
    }
  }

  # Walk each chain from scan_in to scan_out
  for {set chain 0} {$chain <= 16} {incr chain} {
    set clock [expr {$chain < 16 ? "core_clk" : "ring_clk"}]
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set inverted 0
    set links {}
    set last ""
    while {1} {
      if {$net eq "NULL"} {
        lappend faults "chain $chain is open after [llength $links] flip-flops"
        break
      }
      set next [scan_next_link $net]
      if {[llength $next] != 1} {
        lappend faults "chain $chain forks or stops after [llength $links] flip-flops ([llength $next] next links)"
        break
      }
      lassign [lindex $next 0] kind object flip
      set inverted [expr {$inverted ^ $flip}]
      if {$kind eq "port"} {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          lappend faults "chain $chain ends on [$object getName]"
        }
        break
      }
      set name [$object getName]
      if {[dict exists $visited $name]} {
        lappend faults "$name is on chain $chain and on chain [dict get $visited $name]"
        break
      }
      dict set visited $name $chain
      set source [scan_source_port [[$object findITerm CLK] getNet]]
      if {$source ne $clock} {
        lappend faults "$name on chain $chain is clocked from '$source', not $clock"
      }

      # Each flip-flop stores its SI and shows the complement on QN
      set inverted [expr {!$inverted}]
      lappend links [list $name $inverted]
      set last $name
      set net [[$object findITerm QN] getNet]
    }
    if {$inverted} {
      lappend faults "chain $chain inverts from scan_in to scan_out"
    }
    if {[regexp {stage1[^./]*$} $last]} {
      lappend faults "chain $chain ends on the synchronizer stage $last"
    }
    dict set chains $chain $links
  }

  # Every scan flip-flop must be on exactly one chain
  set missing 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
      incr missing
      if {$missing <= 10} {
        lappend faults "[$inst getName] is on no chain"
      }
    }
  }
  if {$missing > 10} {
    lappend faults "[expr {$missing - 10}] more scan flip-flops are on no chain"
  }

  # The core chains must be balanced
  set lengths {}
  for {set chain 0} {$chain < 16} {incr chain} {
    lappend lengths [llength [dict get $chains $chain]]
  }
  set lengths [lsort -integer $lengths]
  if {[lindex $lengths end] - [lindex $lengths 0] > 2} {
    lappend faults "core chains range from [lindex $lengths 0] to [lindex $lengths end] flip-flops"
  }

  if {[llength $faults]} {
    error "scan check: [llength $faults] faults\n  [join $faults "\n  "]"
  }
  puts "scan check: 17 chains, [dict size $visited] flip-flops, core chains of [lindex $lengths 0] to [lindex $lengths end]"
  return $chains
}

# Order placed items in columns, up one and down the next. Each item is
# {x y payload}, and the payloads come back in chain order.
proc scan_serpentine {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set left [tcl::mathfunc::min {*}$xs]
  set width [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1}]

  # Columns of this width balance the wire up and down against the wire across
  set column [expr {max(1.0, sqrt(3.0 * $width * $height / [llength $items]))}]
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    set index [expr {int(($x - $left) / $column)}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $payload]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Order units of flip-flops and cut them into chains of equal length. Units
# are {x y members clock_net}. Units of one clock net within one square of the
# grid form a group, the groups run in columns over the die, and each group
# runs in columns inside. Neighbours on a chain then mostly hang on one branch
# of the clock tree: a link between two gated branches meets their skew on its
# hold path, and such links took most of the hold cells of the first layouts.
proc scan_order {units count group_size} {
  set groups [dict create]
  foreach unit $units {
    lassign $unit x y members net
    dict lappend groups [list $net [expr {$x / $group_size}] [expr {$y / $group_size}]] $unit
  }
  set placed {}
  dict for {key group} $groups {
    set xs [lmap unit $group {lindex $unit 0}]
    set ys [lmap unit $group {lindex $unit 1}]
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    set inside [scan_serpentine [lmap unit $group {list [lindex $unit 0] [lindex $unit 1] [lindex $unit 2]}]]
    lappend placed [list $x $y $inside]
  }
  set items {}
  foreach group [scan_serpentine $placed] {
    lappend items {*}$group
  }

  # Cut between units, so that a synchronizer's two stages stay together
  set total 0
  foreach members $items {
    incr total [llength $members]
  }
  set chains {}
  set order {}
  set taken 0
  set chain 1
  foreach members $items {
    lappend order {*}$members
    incr taken [llength $members]
    if {$taken * $count >= $total * $chain && $chain < $count} {
      lappend chains $order
      set order {}
      incr chain
    }
  }
  lappend chains $order
  return $chains
}

set block [ord::get_db_block]
set db [ord::get_db]

# Sort the scan flip-flops by clock
set clock_of {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set key [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {![dict exists $clock_of $key]} {
    dict set clock_of $key [expr {$net eq "NULL" ? "" : [scan_source_port $net]}]
  }
  dict lappend flops [dict get $clock_of $key] $inst
}
foreach clock [dict keys $flops] {
  if {$clock ni {core_clk ring_clk}} {
    error "scan stitch: [llength [dict get $flops $clock]] scan flip-flops clocked from '$clock'"
  }
}

# Keep each synchronizer's second stage right behind its first, so that a
# chain never ends on a first stage and the first stage's output goes on to
# no flip-flop but its own second stage.
set units {}
foreach clock {core_clk ring_clk} {
  set seconds {}
  set pairs {}
  foreach inst [dict get $flops $clock] {
    if {[regexp {^(.*)stage1([^./]*)$} [$inst getName] -> head tail]} {
      set second [$block findInst ${head}stage2$tail]
      if {$second ne "NULL"} {
        dict set pairs [$inst getName] $second
        dict set seconds [$second getName] 1
      }
    }
  }
  set list {}
  foreach inst [dict get $flops $clock] {
    set name [$inst getName]
    if {[dict exists $seconds $name]} continue
    set members [list $inst]
    if {[dict exists $pairs $name]} {
      lappend members [dict get $pairs $name]
    }
    lappend list [list {*}[$inst getLocation] $members [[[$inst findITerm CLK] getNet] getName]]
  }
  dict set units $clock $list
  puts "scan stitch: $clock has [llength [dict get $flops $clock]] scan flip-flops and [dict size $pairs] synchronizers"
}

set group_size [expr {10 * [$block getDbUnitsPerMicron]}]
set chains [scan_order [dict get $units core_clk] 16 $group_size]
lappend chains {*}[scan_order [dict get $units ring_clk] 1 $group_size]

# Link each chain from scan_in through SI and QN to scan_out
set inverter [$db findMaster INVx2_ASAP7_75t_L]
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set chain 0
set wire 0
foreach order $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_net_$chain"]
    $port connect $previous
  }
  set inverted 0
  set place {}
  foreach inst $order {
    set input [$inst findITerm SI]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $previous
    set here [$inst getLocation]
    if {[llength $place]} {
      set wire [expr {$wire + abs([lindex $here 0] - [lindex $place 0]) + abs([lindex $here 1] - [lindex $place 1])}]
    }
    set place $here
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$inst getId]"]
      $output connect $previous
    }
    set inverted [expr {!$inverted}]
  }

  # Remove the tie that held the scan output low in the netlist. Where buffer
  # removal has joined several scan outputs on one tie net, the port gets a
  # net of its own first.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL" || [llength [$port_net getBTerms]] > 1} {
    $port disconnect
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $port_net
  }
  foreach iterm [$port_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIE|BUF)} $master]} {
      error "scan stitch: scan_out\[$chain\] is driven by $master [$driver getName], not by a tie"
    }
    odb::dbInst_destroy $driver
  }

  # Drive the scan output through an inverter where the chain has an odd
  # number of flip-flops, because each scan flip-flop inverts from SI to QN.
  # Every chain then passes scan_in to scan_out unchanged.
  set last [lindex $order end]
  set cell [odb::dbInst_create $block [expr {$inverted ? $inverter : $buffer}] "scan_out_driver_$chain"]
  [$cell findITerm A] connect $previous
  [$cell findITerm Y] connect $port_net
  $cell setLocation {*}[$last getLocation]
  $cell setPlacementStatus PLACED
  incr chain
}

puts [format "scan stitch: %.0f um of links between neighbours on the chains" [expr {double($wire) / [$block getDbUnitsPerMicron]}]]

# Remove tie cells and nets that nothing reads any more
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && ![llength [$net getBTerms]])} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      break
    }
  }
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}

# Check the chains and list them for the shift simulation
set traced [check_scan_chains $block]
set list_file [expr {[info exists ::env(REPORTS_DIR)] ? "$::env(REPORTS_DIR)/scan_chains.txt" : "scan_chains.txt"}]
set channel [open $list_file w]
dict for {chain links} $traced {
  puts $channel "chain $chain [expr {$chain < 16 ? "core_clk" : "ring_clk"}] [llength $links]"
  foreach link $links {
    puts $channel "  [join $link " "]"
  }
}
close $channel
puts "scan stitch: chains listed in $list_file"
