# Layout setup

set design wseg
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set pnr_dir [expr {[info exists ::env(PNR_DIR)] ? $::env(PNR_DIR) : "build/pnr"}]
set netlist [expr {[info exists ::env(PNR_NETLIST)] ? $::env(PNR_NETLIST) : "build/syn/wseg.synth.v"}]
set sdc_file [expr {[info exists ::env(PNR_SDC)] ? $::env(PNR_SDC) : "constraints/wseg_func.sdc"}]
file mkdir $pnr_dir/reports

set_thread_count 6

# Floorplan targets
set target_utilization 0.56
set core_aspect 1.3
set macro_west_offset 25.0
set macro_channel 8.0
set macro_halo_x 2.0
set macro_halo_y 2.16
set place_density 0.60

# Routing layers
set signal_layers M2-M7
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
define_corners slow fast
foreach lib [corner_libs SS] {
  read_liberty -corner slow $lib
}
foreach lib [corner_libs FF] {
  read_liberty -corner fast $lib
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
if {[file exists $sdc_file]} {
  read_sdc $sdc_file
} else {
  puts "WARNING: $sdc_file not found, timing is unconstrained"
}

# Leave scan_en out of setup repair when it is free
# Its ring_clk input delay, a fifth of 4 ns, falls under the one-period bound
# from ring_clk to core_clk and can never meet it. The enable is judged in
# shift mode at 10 ns, and only its hold matters in the functional corners.
if {[info exists ::env(WSEG_SCAN_EN_FREE)] && [llength [get_ports -quiet scan_en]]} {
  set_false_path -setup -from [get_ports scan_en]
}

# Set wire parasitics
# M8 and M9 get the extraction rules' resistance, because the platform leaves
# them at zero and drop analysis then stops.
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5

# Keep repair off the narrow cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
