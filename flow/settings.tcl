# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set technology_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]

set macro_masters {fakeram_256x128 fakeram7_256x256}
set macro_lefs {}
set macro_liberty {}
foreach master $macro_masters {
  lappend macro_lefs $lef_dir/$master.lef
  lappend macro_liberty $liberty_dir/$master.lib
}

# Slow corner, LVT first and SLVT allowed
set slow_liberty {}
foreach flavor {LVT SLVT} {
  lappend slow_liberty \
    $liberty_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz \
    $liberty_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz \
    $liberty_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib \
    $liberty_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
}
set flop_liberty $liberty_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The RTL's clock gates are RVT cells, and the constraints drive every input from the RVT
# BUFx2, so those two RVT views are read as well.
set rvt_liberty [list \
  $liberty_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $liberty_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]

# Cells kept out of mapping and repair
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_R}

# Synthesis
set design_name extractor
set rtl_package rtl/extractor_pkg.sv
set synth_dont_use [concat $kit_dont_use {SDF* ICG*}]
# ORFS's area script maps for delay (map -B 0.9, then sizing and buffering), which closed the
# sampler and pass stages where Yosys's default delay script left them 190 ps short.
set abc_script $::env(FLOW_HOME)/scripts/abc_area.script
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set pass_buffer {BUFx2_ASAP7_75t_L A Y}

# Floorplan
set site_name asap7sc7p5t
set core_utilization 0.53
set utilization_tolerance 0.01
set core_aspect_ratio 0.5
# The block has no power ring. The margin keeps the core origin on the 2.16 um step that
# rows, sites and M4 tracks share.
set core_margin 2.16
set macro_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Macro band from west to east. Each entry is instance pattern, master, orientation and the
# gap to the next macro: a channel where two macros face each other, two halos where they
# stand back to back.
set macro_band {
  {u_pixel_line_buffer[./]u_row0[./]u_ram fakeram_256x128  MY channel}
  {u_pixel_line_buffer[./]u_row1[./]u_ram fakeram_256x128  R0 back}
  {u_record_buffer[./]u_bank0[./]u_ram    fakeram7_256x256 MY channel}
  {u_estimate_buffer[./]u_bank0[./]u_ram  fakeram_256x128  R0 back}
  {u_record_buffer[./]u_bank1[./]u_ram    fakeram7_256x256 MY channel}
  {u_estimate_buffer[./]u_bank1[./]u_ram  fakeram_256x128  R0 back}
  {u_record_buffer[./]u_bank2[./]u_ram    fakeram7_256x256 MY channel}
  {u_estimate_buffer[./]u_bank2[./]u_ram  fakeram_256x128  R0 end}
}

# Pins by interface: edge, layer and the share of the edge they take. West and east shares
# count over the edge below the macro band.
set pin_groups {
  {record_*    west  M4 {0.04 0.46}}
  {pixel_*     west  M4 {0.52 0.94}}
  {intensity_* east  M4 {0.10 0.60}}
  {core_*      south M5 {0.005 0.025}}
  {h*          south M5 {0.04 0.40}}
  {fabric_*    south M5 {0.42 0.44}}
  {scan_*      south M5 {0.46 0.60}}
  {test_mode   south M5 {0.61 0.62}}
}

# Scan
# Flops inside any synchronizer instance stay off the chains.
set synchronizer_pattern {(^|\.)u_\w*synchronizer\.}

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Placement
set place_density 0.62

# Repair limits beyond the Liberty ones
# A placement buffer drove 117 register-load pins in a 12 x 20 um box; routed, the net chained
# through its pins and read 414 ps of slew and 138 ps of wire delay at the fast corner against
# the global router's estimate under 320 ps. repair_design splits nets above this fanout, and
# keeps this share of every slew and capacitance limit free for the routed wires.
set repair_max_fanout 24
set repair_slew_margin 20
set repair_cap_margin 10
