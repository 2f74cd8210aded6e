# Layout setup

set design wseg
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set netlist [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/syn/wseg.synth.v"}]
set sdc_file [expr {[info exists ::env(PNR_SDC)] ? $::env(PNR_SDC) : "constraints/wseg_func.sdc"}]
file mkdir $pnr_dir/reports

# Floorplan
# The outline was fixed at RTL freeze: core 300.672 x 231.120 um inside a die
# of 304.128 x 235.440 um.
set core_width 300.672
set core_height 231.120
set macro_west_offset 25.0
# Channels after the even slots of each row, west to east. The read-request
# bank and the first scatter-list bank bring about 790 pins to their channel,
# against 540 to 560 elsewhere, so theirs is wider. With the dispatcher's
# lists, global routing overflowed in that channel and in the context banks'
# channel, so both are 2 um wider than before.
set macro_channels {8.0 10.0 14.0 8.0 8.0}
set macro_gap 0.1
set macro_halo_x 2.0
set macro_halo_y 2.16
# Placement density
# The cells fill 37% of the free core, and at a target of 0.60 they crowded
# the logic band and the channel mouths. At 0.45 they spread over the band,
# and global routing after the clock tree fell from about 1,800 tracks of
# overflow to 80.
set place_density 0.45

# Routing layers
set signal_layers M2-M7
set route_adjustment 0.25
set clock_trunk_layers M6-M7
set supply_pin_layers {M8 M9}
set reserved_track_layer M7
set reserved_track_period 3
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Kit views
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set vt_flavors {L R SL}
set macro_counts {fakeram_256x128 12 fakeram_256x64 8 fakeram7_64x256 2}
set macro_masters [dict keys $macro_counts]

# Liberty files of one corner (SS or FF), all flavors
proc corner_libs {process} {
  set lib_dir $::platform_dir/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach macro $::macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

# Read Liberty, slow corner first
# The fakeram views are typical only, so the same file serves both corners.
# A timing view loads its own corner alone, since with both loaded the fast
# view takes the slow corner's clock to output.
set corners [expr {[info exists ::env(PNR_CORNER)] ? $::env(PNR_CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [corner_libs [dict get {slow SS fast FF} $corner]] {
    read_liberty -corner $corner $lib
  }
}

# Read the design
if {[info exists input_db]} {
  read_db $input_db
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  read_verilog $netlist
  link_design $design
}

# Read constraints
if {![file exists $sdc_file]} {
  error "constraints $sdc_file not found"
}
tee -variable sdc_text [list read_sdc $sdc_file]

# Set wire parasitics
# M8 and M9 get the extraction rules' resistance, because the platform leaves
# them at zero and drop analysis then stops.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# Keep repair off the narrow cells
# LVT is the base flavour and SLVT serves the critical paths, as in
# synthesis. Hold repair alone may take RVT delay cells, which give the most
# delay per cell.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}
set hold_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}

# Source the router's hooks
if {[info exists ::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
