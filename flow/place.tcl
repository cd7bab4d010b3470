# Placement
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(NUM_CORES)

read_db $build_dir/3_gpl.odb
foreach lib [concat $slow_liberty $rvt_liberty $macro_liberty] { read_liberty $lib }
set block [ord::get_db_block]

# Read the constraints and stop on any object they miss
utl::redirectStringBegin
read_sdc constraints/func.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {WARNING STA-} $messages]} {
  utl::error FLW 30 "The functional constraints name objects that the netlist lacks."
}

# Leave the scan enable free, so that repair sees the scan enable tree and shift paths
unset_case_analysis [get_ports scan_en]

# Stop on an unconstrained endpoint
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  utl::error FLW 31 "The functional constraints leave endpoints unconstrained."
}

# Set wire parasitics, layers and the cells repair may use
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use
estimate_parasitics -placement

# Repair slew, capacitance, fanout and setup at the slow corner
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 10 -repair_tns 100

# Legalize, then repair what legalization cost and legalize again
detailed_placement
improve_placement
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Check the macros and the supplies
source flow/placed_checks.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_place.odb

# Report timing, area and cells
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/place_hold.txt
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set group_slack {}
foreach group {core_clk fabric_clk} {
  set path [lindex [find_timing_paths -path_group $group -path_delay max -group_path_count 1] 0]
  lappend group_slack ${group}_wns_ps [format %.1f [sta::time_sta_ui [$path slack]]]
}
set summary [open $report_dir/place.txt w]
foreach {label value} [list {*}$group_slack \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  instances [llength [$block getInsts]] \
  cell_area_um2 [format %.1f $cell_area] \
  utilization [format %.4f [expr {($cell_area + $macro_area) / $core_area}]]] {
  puts "Place: $label $value"
  puts $summary "$label $value"
}
close $summary
report_design_area
report_cell_usage -verbose -file $report_dir/place_cells.txt

