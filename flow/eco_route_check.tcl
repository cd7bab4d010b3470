# ECO route check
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

# Read the routed design
read_lef $technology_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $output_def
set block [ord::get_db_block]

# Count nets without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "ECO route check: [$net getName] has no wires"
    incr unrouted
  }
}
puts "ECO route check: $unrouted nets with two or more pins have no wires"
if {![design_is_routed -verbose]} {
  puts "ECO route check: design_is_routed reports unrouted nets"
  incr unrouted
}

# Check the placement of new and moved cells
check_placement -verbose

# Check antennas
# The kit's technology LEF has no antenna rules, so this walks the wires of every net and
# reports nothing.
check_antennas -report_file $report_dir/eco_route_antennas.txt

# Compare every held net with the input
# The DEF is written again from what was read, so the comparison covers the reader as well.
write_def $work_dir/read_back.def
set compare_failed [catch {
  exec $python flow/eco_route_def.py compare --before $input_def --after $work_dir/read_back.def \
    --routed $output_def --nets $net_list
} message]
puts $message

if {$unrouted > 0 || $compare_failed} {
  utl::error FLW 71 "ECO route check failed on $output_def"
}
puts "ECO route check: passed"

# Write the checked layout as a database
if {[info exists ::env(ECO_DB)]} {
  write_db $::env(ECO_DB)
}
