# Scan flop swap
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(NUM_CORES)

read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop but the synchronizer stages for its scan twin
# The twin has more pins than the flop, so odb can't swap the master in place: the flop is
# rebuilt under its own name. SE goes to scan_en, and SI takes the flop's own D until the
# chains are stitched, which keeps the functional mode unchanged and adds no tie cells.
set scan_enable [$block findNet scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> edge drive flavor]} {
    continue
  }
  if {[regexp $synchronizer_pattern $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$twin eq "NULL"} {
    utl::error FLW 10 "No scan twin for [[$inst getMaster] getName]."
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $connections D]
  incr swapped
}

# Report the swap
set report [open $report_dir/scan_swap.txt w]
puts $report "swapped_flops $swapped"
puts $report "kept_flops [llength $kept]"
foreach name [lsort $kept] { puts $report "kept $name" }
close $report
puts "Scan swap: $swapped flops swapped, [llength $kept] synchronizer stages kept"
if {[llength $kept] == 0} {
  utl::error FLW 11 "No synchronizer stage found; the pattern $synchronizer_pattern matches nothing."
}

write_db $build_dir/2_2_scan.odb
