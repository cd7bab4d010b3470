# Detailed routing
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

read_db $build_dir/5_1_grt.odb
read_guides $build_dir/route.guide
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Route in detail
# The iteration cap bounds the run time; violations left after it are counted below.
detailed_route \
  -droute_end_iter 30 \
  -output_drc $report_dir/route_drc.rpt \
  -save_guide_updates \
  -verbose 1

# Count the remaining violations
set violations 0
set stream [open $report_dir/route_drc.rpt r]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $stream
puts "Route: $violations violations after detailed routing"
check_antennas -report_file $report_dir/route_antennas.txt

write_db $build_dir/5_2_route.odb
