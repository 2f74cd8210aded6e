# Floorplan stage

source flow/setup.tcl
source flow/rules.tcl

# Measure the netlist
# Flip-flops are counted at the area of their scan twin, since scan insertion
# swaps them after this stage and the outline must already hold them.
set db [ord::get_db]
set cell_area 0.0
set scan_extra 0.0
set macro_area 0.0
set macro_count 0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {^DFF([HL])QN(x\d+_ASAP7_75t_\w+)$} [$master getName] -> edge size]} {
    set scan_master [$db findMaster SDF$edge$size]
    set scan_area [expr {double([$scan_master getWidth]) * [$scan_master getHeight] / ($dbu * $dbu)}]
    set scan_extra [expr {$scan_extra + $scan_area - $area}]
    incr flop_count
  }
}

# Count the planned banks, present or not
foreach {name count} $macro_counts {
  set master [$db findMaster $name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set macro_area [expr {$macro_area + $count * $area}]
}

# Measure utilization at the fixed outline
# The core's height is a whole number of rows (0.27) that keeps its north edge
# on the M4 pitch (0.048), so that macros flush with it have their pins on
# track. Its width is a multiple of 1.728 um, common to the site (0.054), the
# M5 pitch and the M7 pitch.
set core_space_x 1.728
set core_space_y 2.16
set scan_area [expr {$cell_area + $scan_extra}]
set start_utilization [expr {($scan_area + $macro_area) / ($core_width * $core_height)}]

puts "Core outline"
puts [format "  standard cells      %8d  %10.1f um2" $cell_count $cell_area]
puts [format "  scan swap of flops  %8d  %10.1f um2 more" $flop_count $scan_extra]
puts [format "  macros              %8d  %10.1f um2 for the planned 22" $macro_count $macro_area]
puts [format "  core                %.3f x %.3f um" $core_width $core_height]
puts [format "  start utilization   %.1f%%" [expr {100 * $start_utilization}]]

# Make die, core and rows
set core_llx $core_space_x
set core_lly $core_space_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
set die_urx [expr {$core_urx + $core_space_x}]
set die_ury [expr {$core_ury + $core_space_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# Place macros and pins
source flow/macros.tcl
source flow/pins.tcl

# Insert taps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Build the power grid, then reserve tracks
# The grid generator keeps more than the minimum spacing from obstructions and
# would drop the M7 straps beside reserved tracks, so the grid comes first.
source flow/pdn.tcl
reserve_tracks

# Swap in scan flops and connect their supply pins
if {[file exists flow/scan_swap.tcl]} {
  source flow/scan_swap.tcl
}
global_connect

# Report the floorplan
set report [open $pnr_dir/reports/floorplan.rpt w]
puts $report "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $report "die_um [format %.3f $die_urx] [format %.3f $die_ury]"
puts $report "start_utilization_pct [format %.1f [expr {100 * $start_utilization}]]"
puts $report "cells $cell_count flops $flop_count macros $macro_count"
close $report
tee -file $pnr_dir/reports/floorplan.rpt -append {report_design_area}

write_db $pnr_dir/wseg.floorplan.odb
write_def $pnr_dir/wseg.floorplan.def
