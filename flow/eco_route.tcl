# Incremental ECO route
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

set input_def $::env(ECO_DEF)
set net_list $::env(ECO_NETS)
set output_def $::env(ECO_OUTPUT)
set work_dir [file rootname $output_def].work
file mkdir $work_dir
set python python3
if {[info exists ::env(PYTHON_EXE)]} { set python $::env(PYTHON_EXE) }

# Hold every net off the list as special wiring
# The router then sees those wires only as fixed shapes and routes the listed nets alone. The
# scratch session reads DEF, because reading the routed database in such a session has been
# seen to crash.
# Nets with wiring within ECO_ROUTE_NEAR (DEF units) of the listed nets' cells stay regular
# wiring, fixed: the router does not check corner spacing against special wiring.
puts "ECO route: holding every net not listed in $net_list"
set near {}
if {[info exists ::env(ECO_ROUTE_NEAR)] && $::env(ECO_ROUTE_NEAR) ne ""} {
  set near [list --near $::env(ECO_ROUTE_NEAR)]
}
puts [exec $python flow/eco_route_def.py hold --input $input_def --nets $net_list \
  --lef $technology_lef --output $work_dir/held.def {*}$near]

# Read the held design
read_lef $technology_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $work_dir/held.def

# Keep the routing layers and track reserves of the global route stage
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# Route the listed nets
# Pin access runs once, ahead of the global route, and the detailed route takes its access
# points from the database. Over every cell of the die it is most of the session's time.
set iterations 30
if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} { set iterations $::env(ECO_ROUTE_ITERATIONS) }
pin_access
global_route -congestion_iterations 50 -congestion_report_file $report_dir/eco_route_congestion.rpt -verbose
detailed_route \
  -no_pin_access \
  -droute_end_iter $iterations \
  -output_drc $report_dir/eco_route_drc.rpt \
  -verbose 1

# Count the remaining violations
set violations 0
set stream [open $report_dir/eco_route_drc.rpt r]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $stream
puts "ECO route: $violations violations after detailed routing"
write_def $work_dir/routed.def

# Splice the routed nets into the input DEF
puts [exec $python flow/eco_route_def.py splice --input $input_def --routed $work_dir/routed.def \
  --nets $net_list --output $output_def]
