# Floorplan
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(NUM_CORES)

# Read the kit and the netlist
read_lef $technology_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [concat $slow_liberty $rvt_liberty $macro_liberty] { read_liberty $lib }
read_verilog $build_dir/1_synth.v
link_design $design_name
read_sdc constraints/func.sdc

# Sum the synthesized areas
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Record the synthesized cell area for the floorplan check
odb::dbDoubleProperty_create $block synthesized_cell_area_um2 $cell_area

# Size the core
# The height is a whole number of 2.16 um steps (8 rows), which puts the macros' pins on M4
# tracks when they stand flush with the north edge. The width then takes the exact area.
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
set height_step 2.16
set width_step 0.432
set core_height [expr {round(sqrt($core_area * $core_aspect_ratio) / $height_step) * $height_step}]
set core_width [expr {round($core_area / $core_height / $width_step) * $width_step}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report the outline
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set outline [open $report_dir/floorplan.txt w]
foreach {label value} [list \
  synthesized_cells $cell_count \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  core_width_um [format %.3f $core_width] \
  core_height_um [format %.3f $core_height] \
  aspect_ratio [format %.3f [expr {$core_width / $core_height}]] \
  die_width_um [format %.3f $die_width] \
  die_height_um [format %.3f $die_height] \
  starting_utilization [format %.4f $utilization]] {
  puts "Floorplan: $label $value"
  puts $outline "$label $value"
}
close $outline

# Find the band's macros by master and instance path
set band {}
foreach entry $macro_band {
  lassign $entry pattern master_name orientation gap
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "^${pattern}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "Macro $pattern of $master_name found [llength $found] times."
  }
  lappend band [list [lindex $found 0] $orientation $gap]
}

# Share out the free width among the channels
set used_width 0.0
set channels 0
foreach entry $band {
  lassign $entry inst orientation gap
  set used_width [expr {$used_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
  if {$gap eq "channel"} { incr channels }
  if {$gap eq "back"} { set used_width [expr {$used_width + 2 * $macro_halo}] }
}
set site_width 0.054
set channel_width [expr {floor(($core_width - $used_width) / $channels / $site_width - 1) * $site_width}]
if {$channel_width < 4 * $macro_halo} {
  utl::error FLW 2 "The macro band leaves channels of only $channel_width um."
}
puts "Floorplan: channel_width_um [format %.3f $channel_width]"

# Place the band flush with the north core edge
set x $core_margin
foreach entry $band {
  lassign $entry inst orientation gap
  set master [$inst getMaster]
  set x [expr {$core_margin + ceil(($x - $core_margin) / $site_width - 1e-6) * $site_width}]
  set y [expr {$core_margin + $core_height - [ord::dbu_to_microns [$master getHeight]]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + [ord::dbu_to_microns [$master getWidth]]}]
  if {$gap eq "channel"} { set x [expr {$x + $channel_width}] }
  if {$gap eq "back"} { set x [expr {$x + 2 * $macro_halo}] }
}

# Cut rows around the macros and insert taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# M7 straps join M6 to the M8 and M9 mesh. With stacked vias from M5 to M8 and landings only
# on M6 and M7, check_power_grid finds the rails cut off from the mesh.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.096 -pitch 21.6 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 1.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Build the SRAM grid
# M5 straps cross the macros' M4 supply bars. The core's M7 straps are too far apart to
# reach every macro, so each macro gets its own at the M5 pitch, which cut the macros' own
# drop on the floorplan from 8.2 to 3.1 mV.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid sram -layer M7 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
pdngen

# Check that every supply pin reaches the M9 pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Place pins by interface
# Each group is spread in name order over its share of the edge. West and east pins stay
# below the macro band.
set band_bottom [expr {$core_margin + $core_height - 84.0 - $macro_halo}]
foreach group $pin_groups {
  lassign $group pattern edge layer span
  set names [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
  switch $edge {
    west  { set region "left:[expr {$core_margin + [lindex $span 0] * ($band_bottom - $core_margin)}]-[expr {$core_margin + [lindex $span 1] * ($band_bottom - $core_margin)}]" }
    east  { set region "right:[expr {$core_margin + [lindex $span 0] * ($band_bottom - $core_margin)}]-[expr {$core_margin + [lindex $span 1] * ($band_bottom - $core_margin)}]" }
    south { set region "bottom:[expr {[lindex $span 0] * $die_width}]-[expr {[lindex $span 1] * $die_width}]" }
  }
  set_io_pin_constraint -pin_names $names -region $region
  set_io_pin_constraint -pin_names $names -group -order
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 0 -min_distance 2 -min_distance_in_tracks

# Routing layers
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Write the checkpoint
write_db $build_dir/2_1_floorplan.odb
