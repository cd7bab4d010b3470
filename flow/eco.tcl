# Timing and slew repair on the routed database
# The routed wires are extracted and read at both corners; repair_design, setup and hold repair
# then work on those parasitics. Cells that repair left alone are locked while the new and
# resized ones are legalized, the wires of every net whose pins changed or moved are removed,
# and only those nets are routed again, globally and then in detail.
source flow/settings.tcl
source flow/corners.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

read_db $build_dir/5_2_route.odb
set block [ord::get_db_block]

# Read the slow and fast corners
read_corners
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Read the routed wires' parasitics at both corners
# They were extracted in a session of their own (flow/extract.tcl). They are read ahead of the
# constraints, because the port budgets count from the register that the SDC finds nearest the
# mean clock arrival when it is read. Picked without wires, that register came 6.4 ps late at
# FF, so scan_in[6] read 8.8 ps of hold here before repair against 2.5 ps with the wires read
# first, and was left at 1.5 ps at sign-off.
read_spef -corner slow $build_dir/5_2_route.spef
read_spef -corner fast $build_dir/5_2_route.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

proc report_slack {stage} {
  puts [format "ECO: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d slew and %d capacitance misses" \
    $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_slack "routed, extracted"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/eco_before_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_before_hold.txt

# Record the placement and connections before the repair
set before_master [dict create]
set before_location [dict create]
set before_status [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before_master $name [[$inst getMaster] getName]
  dict set before_location $name [$inst getLocation]
  dict set before_status $name [$inst getPlacementStatus]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_pins [$net getName] [net_pins $net]
}

# Repair
# Repair slew, capacitance and fanout with the same margins as the earlier stages, then setup
# at the slow corner and hold at both. Hold repair may use the HB delay cells.
global_route -start_incremental
set_dont_use $kit_dont_use
set_max_fanout $repair_max_fanout [current_design]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 4
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 8 -max_buffer_percent 2
set_dont_use $kit_dont_use
report_slack "after repair, before legalization"

# Legalize the new and resized cells only
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name] || [dict get $before_master $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_status $name] && [$inst getPlacementStatus] eq "LOCKED"
      && [dict get $before_status $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
global_connect

# Remove the wires of nets whose pins changed or moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $changed} continue
  if {[dict exists $before_location $name] && [dict get $before_location $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set touched [dict create]
foreach name [concat $changed $moved] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    dict set touched $name 1
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "ECO: [llength $changed] new or resized cells, [llength $moved] moved, $rerouted nets to route again"
set summary [open $report_dir/eco.txt w]
puts $summary "changed_cells [llength $changed]"
puts $summary "moved_cells [llength $moved]"
puts $summary "rerouted_nets $rerouted"
close $summary

# Route the touched nets
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt
detailed_route \
  -droute_end_iter 30 \
  -output_drc $report_dir/eco_drc.rpt \
  -verbose 1
set violations 0
set stream [open $report_dir/eco_drc.rpt r]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} { incr violations }
}
close $stream
puts "ECO: $violations violations after detailed routing"
check_antennas -report_file $report_dir/eco_antennas.txt

write_db $build_dir/5_3_eco.odb

# Time the repaired layout on fresh extraction, after the database is written
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_eco.spef
read_spef -corner slow $build_dir/5_3_eco.spef
read_spef -corner fast $build_dir/5_3_eco.spef
report_slack "after the ECO, extracted"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report_dir/eco_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/eco_hold.txt
