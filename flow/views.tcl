# Hand-off views
# Each run writes one view: VIEW is lef, liberty or sdc, VIEW_CORNER is slow or fast, and
# VIEW_MODE is func or shift.
source flow/settings.tcl
source flow/corners.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
set_thread_count $::env(NUM_CORES)
set view $::env(VIEW)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
if {$view ni {lef liberty sdc}} { utl::error FLW 80 "Unknown view $view." }
if {$corner ni {slow fast}} { utl::error FLW 81 "Unknown corner $corner." }
if {$mode ni {func shift}} { utl::error FLW 82 "Unknown mode $mode." }

read_db $build_dir/6_final.odb

# Write the abstract
# Every layer that the block uses is blocked over its whole area, so the top routes nothing
# across it. Its pins on M4 and M5 and its supply pins on M9 stay open. The clock ports are
# marked as clocks in the abstract only, and the database is not written.
if {$view eq "lef"} {
  foreach port {core_clk fabric_clk} { [[ord::get_db_block] findBTerm $port] setSigType CLOCK }
  write_abstract_lef -bloat_occupied_layers $view_dir/$design_name.lef
  puts "Views: $view_dir/$design_name.lef"
  exit 0
}

# Read one corner
# Each corner is read in a session of its own. With two corners loaded, a timing model of
# the fast corner takes the slow corner's clock latency and hides hold misses at the top.
foreach library [concat $slow_liberty $rvt_liberty] {
  read_liberty [expr {$corner eq "fast" ? [fast_view $library] : $library}]
}
foreach library $macro_liberty { read_liberty $library }
read_spef $build_dir/6_final.spef

# Read the constraints with the propagated tree
set ::clock_tree_built 1
set sdc constraints/$mode.sdc

# Write the constraints as the layout resolves them
# The port budgets are written against the register that the mean clock arrival picked, so
# the file needs only OpenSTA and the block's netlist and parasitics.
if {$view eq "sdc"} {
  read_sdc $sdc
  write_sdc -no_timestamp -digits 3 $view_dir/${design_name}_$mode.sdc
  puts "Views: $view_dir/${design_name}_$mode.sdc"
  exit 0
}

# Drop the input drivers for the model
# A driving cell on the clock ports would be counted into every arc of the model, and the
# top's own drivers then add to it, so the model is written from the constraints without it.
set source [open $sdc r]
set text [read $source]
close $source
set model_sdc $view_dir/${design_name}_${corner}_${mode}_model.sdc
set stream [open $model_sdc w]
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $stream $line
}
close $stream
if {$dropped == 0} { utl::error FLW 84 "$sdc sets no driving cell to drop." }
read_sdc $model_sdc

# Keep the resolved model constraints for the views check
write_sdc -no_timestamp -digits 3 $model_sdc

# Write the timing model
set library_name ${design_name}_${corner}_$mode
write_timing_model -library_name $library_name -cell_name $design_name $view_dir/$library_name.lib
set conditions "ideal input drivers"
puts [format "Views: %s, setup WNS %.1f ps, hold WNS %.1f ps with %s" $view_dir/$library_name.lib \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $conditions]
