# Power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place M7 straps on free tracks
# VDD takes the second track of each group of three and VSS the third, so the
# pair sits between two reserved tracks at minimum width and spacing. The pitch
# is a whole number of groups (30 groups, 5.76 um). The offset counts from the
# core edge to the first strap's centre.
set m7_layer [[ord::get_db_tech] findLayer M7]
set m7_tracks [[$block findTrackGrid $m7_layer] getGridX]
set m7_step [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
set m7_width [$m7_layer getWidth]
set m7_group [expr {$reserved_track_period * $m7_step}]
set m7_pitch [expr {30 * $m7_group}]
set core_llx_dbu [expr {round($core_llx * $dbu)}]
set first_free [lindex $m7_tracks 1]
while {$first_free - $m7_width / 2 < $core_llx_dbu} {
  incr first_free $m7_group
}
set m7_offset [expr {double($first_free - $core_llx_dbu) / $dbu}]

# Define the core grid
# M8 and M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# M6 straps only hand current between the crossing M5 and M7 straps, a few
# microns apart, so they stay narrow and leave M6 tracks to the signals.
add_pdn_stripe -grid core -layer M6 -width 0.160 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width [expr {double($m7_width) / $dbu}] \
  -spacing [expr {double($m7_step - $m7_width) / $dbu}] \
  -pitch [expr {double($m7_pitch) / $dbu}] -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0

# Connect the layers
# Cut pitches keep V6 and V7 cuts 46 nm apart and V8 cuts 74 nm apart, since
# the default arrays break the kit's via spacing above M6.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
# The M7 straps end at the far edges of the outermost M8 straps, so the V7
# arrays keep 19 of the 21 cuts that fit, centred. A full array put the last
# cut on the strap's end, short of the deck's 11 nm of M7 beyond it.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078} -max_rows 19
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the macros' M4 stripes to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check that no M7 strap sits on a reserved track
set m7_straps 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set offset [expr {$centre - [lindex $m7_tracks 0]}]
      if {$offset % $m7_step != 0 || ($offset / $m7_step) % $reserved_track_period == 0} {
        error "M7 strap of $net_name at x = [expr {double($centre) / $dbu}] is off the free tracks"
      }
      incr m7_straps
    }
  }
}
puts "M7 straps on free tracks: $m7_straps"
