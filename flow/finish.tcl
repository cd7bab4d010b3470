# Fill and final views
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

read_db $build_dir/5_3_eco.odb
set block [ord::get_db_block]
foreach library [concat $slow_liberty $rvt_liberty $macro_liberty] { read_liberty $library }

# Fill every free site
# The placer fills each gap with its neighbours' threshold flavor, so every flavor in use
# needs its fillers.
set fill_masters {}
foreach flavor {L SL R} {
  lappend fill_masters FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Check the supplies
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, the DEF and the netlist
# The netlist leaves out the fill and tap cells, which have no function.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells [concat $fill_masters $tap_cell] $build_dir/6_final.v

# Extract parasitics for the own reports
# This comes after the database is written, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# Time the final layout
# extract_parasitics does not annotate the timer, so the SPEF is read back. The constraints come
# after it, so that the port budgets count from a register picked with its wires.
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/final_paths.txt
puts [format "Finish: setup WNS %.1f ps TNS %.1f ps at the slow corner" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
