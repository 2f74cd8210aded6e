# Hand-off views

set ::clock_tree_built 1
set input_db $::env(PNR_DIR)/wseg.final.odb
set view $::env(VIEW)
set view_file $::env(VIEW_FILE)

# Leave the port drivers, clock uncertainty and derates out of the timing model
# The model counts the clock port's driving cell into every arc, and the top
# adds its own driver again. The top also applies its own uncertainty and
# derates to the model's arcs. With the block's in them as well, the input
# constraints came out 31 ps more pessimistic than flat timing at SS. The
# written constraints keep all three.
if {$view eq "lib"} {
  foreach command {set_driving_cell set_clock_uncertainty set_timing_derate} {
    rename $command ""
    proc $command {args} {}
  }
}

source flow/setup.tcl
set_propagated_clock [all_clocks]

switch $view {
  lef {
    # Open the reserved M7 tracks
    # Their obstructions only keep the block's own router off them, and the
    # top routes its feedthroughs there.
    set opened 0
    foreach obstruction [$block getObstructions] {
      if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_track_layer} {
        odb::dbObstruction_destroy $obstruction
        incr opened
      }
    }
    puts "Opened $opened reserved $reserved_track_layer tracks"

    # Write the abstract with every layer in use blocked
    write_abstract_lef -bloat_occupied_layers $view_file

    # Block M7 over the free tracks only
    # Each strip covers a run of free tracks to the edges of their wires, so a
    # top wire on a reserved track keeps exactly its spacing to the block's.
    set layer [[ord::get_db_tech] findLayer $reserved_track_layer]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set half_width [expr {[$layer getWidth] / 2}]
    set die [$block getDieArea]
    set strips {}
    set run_start ""
    for {set index 0} {$index <= [llength $tracks]} {incr index} {
      set free [expr {$index < [llength $tracks] && $index % $reserved_track_period != 0}]
      if {$free && $run_start eq ""} {
        set run_start [expr {$index == 0 ? [$die xMin] : [lindex $tracks $index] - $half_width}]
      } elseif {!$free && $run_start ne ""} {
        set run_end [expr {$index == [llength $tracks] ? [$die xMax] : [lindex $tracks [expr {$index - 1}]] + $half_width}]
        append strips [format "     RECT  %.4f %.4f %.4f %.4f ;\n" [expr {double($run_start) / $dbu}] \
          [expr {double([$die yMin]) / $dbu}] [expr {double($run_end) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
        set run_start ""
      }
    }
    set channel [open $view_file]
    set text [read $channel]
    close $channel
    set pattern "(\n    LAYER $reserved_track_layer ;\n)(     RECT \[^\n\]*\n)+"
    if {[regsub $pattern $text "\\1$strips" text] != 1} {
      error "no $reserved_track_layer obstruction in $view_file"
    }
    set channel [open $view_file w]
    puts -nonewline $channel $text
    close $channel
    puts "Blocked [regexp -all {RECT} $strips] strips of free $reserved_track_layer tracks"
  }
  sdc {
    # Write the mode's constraints with the port budgets resolved
    write_sdc $view_file
  }
  lib {
    # Time the routed wires of this corner alone
    read_spef $pnr_dir/wseg.final.spef
    write_timing_model -corner $corners -library_name wseg_$corners $view_file
  }
  default {
    error "unknown view $view"
  }
}
puts "Wrote $view view $view_file"
