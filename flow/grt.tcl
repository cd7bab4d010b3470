# Global routing
source flow/settings.tcl
source flow/corners.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

read_db $build_dir/4_cts.odb
set block [ord::get_db_block]

# Read the slow and fast corners
read_corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl

proc report_slack {stage} {
  puts [format "Route: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Route globally
# Every routing layer keeps a quarter of its tracks free for the detailed router, as the
# platform's own setting does. The global router fails on any overflow that it can't remove,
# and the detailed router is then not started.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
# Leave more of M2 and M3 free, where the first detailed routes left most of their
# end-of-line and short violations beside the cell pins.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
# Resistance-aware layer assignment lifts long nets to the wider upper layers. On the
# scripted clock tree it cut the slow corner's insertion delay from 346 to 309 ps and the skew
# from 57 to 51 ps at global route.
pin_access
if {[catch {global_route -resistance_aware -congestion_iterations 50 -congestion_report_file $report_dir/congestion.rpt -verbose} message]} {
  write_db $build_dir/5_1_grt_failed.odb
  utl::error FLW 64 "Global routing failed, see $report_dir/congestion.rpt: $message"
}

# Repair timing on the global route
# Long nets read slower on their routed layers than placement estimated. Only the worst
# fifth of the setup endpoints is taken, to bound the run time.
estimate_parasitics -global_routing
report_slack "after global route"
set_dont_use $kit_dont_use
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 20
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
set_dont_use $kit_dont_use
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repair_timing.rpt
global_connect
check_placement -verbose
write_guides $build_dir/route.guide

# Time the global route
# The parasitics are written out for the clock check.
estimate_parasitics -global_routing -spef_file $build_dir/5_1_grt.spef
report_slack "after repair on the global route"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/grt_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/grt_hold.txt

# Check antennas
# The kit's technology LEF has no antenna rules, so nothing is expected here.
check_antennas -report_file $report_dir/grt_antennas.txt

write_db $build_dir/5_1_grt.odb

