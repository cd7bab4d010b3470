# Timing repair after the clock tree
source flow/settings.tcl
source flow/corners.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

read_db $build_dir/4_1_cts.odb
set block [ord::get_db_block]

# Read the slow and fast corners
read_corners

# Read the constraints against the built tree
# The port budgets follow the mean clock arrival. The scan enable is left free, so that
# repair sees the shift paths.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Set wire parasitics, layers and the cells repair may use
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use
estimate_parasitics -placement

proc report_slack {stage} {
  puts [format "Repair: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}
report_slack "after the tree"

# Repair slew, then setup at the slow corner
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 10 -repair_tns 100
report_slack "after setup repair"

# Repair hold at both corners
# Hold repair may use the HB delay cells, which cost less area than strings of BUFx2. The
# SRAM inputs need 50 ps, so their write columns take most of these.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
set_dont_use $kit_dont_use
report_slack "after hold repair"
global_connect

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_slack "after legalization"

write_db $build_dir/4_cts.odb

# Report timing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/cts_hold.txt
set summary [open $report_dir/cts.txt w]
foreach {label value} [list \
  setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
  hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  hold_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]] \
  instances [llength [$block getInsts]]] {
  puts "Repair: $label $value"
  puts $summary "$label $value"
}
close $summary
report_cell_usage -verbose -file $report_dir/cts_cells.txt
