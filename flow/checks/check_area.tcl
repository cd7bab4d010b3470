# Outline, utilization and threshold-voltage mix

# Set the targets and tolerances
# The specification gives the utilization to the whole percent, so 52.5% to 53.5% meets it.
# The outline is "about" 2:1, and the 2.16 um row step and the core margin between them move
# the ratio by up to 0.06, so 1.9 to 2.1 is accepted for the die and for the core.
set utilization_target 53.0
set utilization_tolerance 0.5
set ratio_target 2.0
set ratio_tolerance 0.1
set slvt_limit 25.0

# Outline fixed at RTL freeze
# A netlist that would move the outline stops here, since the floorplan script computes it.
set frozen_die {311.472 157.680}
set frozen_core {307.152 153.360}

proc fail {figure} {
  puts "CHECK area FAIL: $figure"
  exit 1
}

# Read the database
if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} { fail "CHECK_DB is not set" }
set database $::env(CHECK_DB)
if {![file readable $database]} { fail "no file $database" }

read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design in $database" }
puts "Area: database $database"

set failures {}
proc judge {name passed figure} {
  global failures
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    lappend failures "$name $figure"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Measure the die and the core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {$core_width <= 0 || $core_height <= 0} { fail "the database has no core area" }
set core_area [expr {$core_width * $core_height}]
puts [format "Area: die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  $die_width $die_height $core_width $core_height $core_area]
puts [format "Area: core margins %.3f west, %.3f south, %.3f east, %.3f north (um)" \
  [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]

# Hold the outline to the frozen one
set outline_error [expr {max(abs($die_width - [lindex $frozen_die 0]), abs($die_height - [lindex $frozen_die 1]),
  abs($core_width - [lindex $frozen_core 0]), abs($core_height - [lindex $frozen_core 1]))}]
judge outline [expr {$outline_error < 0.001}] [format "die %.3f x %.3f um, core %.3f x %.3f um, frozen die %s and core %s um" \
  $die_width $die_height $core_width $core_height [join $frozen_die " x "] [join $frozen_core " x "]]

# Sort the instances
# Fill and decap cells are CORE SPACER in the kit's LEF, taps CORE WELLTAP.
set macro_area 0.0
set macro_count 0
set cell_area 0.0
set physical_count 0
set flavor_count {L 0 SL 0 R 0 SRAM 0 other 0}
set flavor_area {L 0.0 SL 0.0 R 0.0 SRAM 0.0 other 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![regexp {_(SL|L|R|SRAM)$} $name -> flavor]} { set flavor other }
  dict incr flavor_count $flavor
  dict set flavor_area $flavor [expr {[dict get $flavor_area $flavor] + $area}]
}
set cell_count [tcl::mathop::+ 0 {*}[dict values $flavor_count]]
if {$cell_count == 0} { fail "no standard cells in $database" }
puts [format "Area: %d macros, %.1f um2" $macro_count $macro_area]
puts [format "Area: %d standard cells, %.1f um2, and %d fill, decap and tap cells left out" \
  $cell_count $cell_area $physical_count]

# Sum the synthesized cell area
# The floorplan stage records it in the database, because scan, repair and the clock tree
# change the cells afterwards. A synthesized netlist, when given, is summed here as well.
set synthesized_area ""
set property [odb::dbDoubleProperty_find $block synthesized_cell_area_um2]
if {$property ne "NULL"} {
  set synthesized_area [$property getValue]
  puts [format "Area: synthesized cell area %.1f um2, as the floorplan stage recorded it" $synthesized_area]
}
if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  set netlist $::env(CHECK_NETLIST)
  if {![file readable $netlist]} { fail "no file $netlist" }
  set netlist_area 0.0
  set netlist_count 0
  set netlist_absent 0
  set stream [open $netlist r]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s+([A-Za-z_]\w*)\s+(\S+)\s*\($} $line -> master_name inst_name]} continue
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { fail "cell $master_name of $netlist is not in the database's libraries" }
    if {[$master isBlock]} continue
    # Escaped Verilog names keep their brackets escaped in the database
    if {[string index $inst_name 0] eq "\\"} {
      set inst_name [string map {\[ \\\[ \] \\\]} [string range $inst_name 1 end]]
    }
    if {[$block findInst $inst_name] eq "NULL"} { incr netlist_absent }
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr netlist_count
  }
  close $stream
  if {$netlist_count == 0} { fail "no cells found in $netlist" }
  puts [format "Area: synthesized cell area %.1f um2, %d cells in %s" $netlist_area $netlist_count $netlist]
  puts "Area: $netlist_absent of the netlist's cells are not in the database"
  if {$synthesized_area ne "" && abs($synthesized_area - $netlist_area) > 0.1} {
    fail [format "the netlist's cell area %.1f um2 differs from the database's record %.1f um2" \
      $netlist_area $synthesized_area]
  }
  set synthesized_area $netlist_area
}
if {$synthesized_area eq ""} {
  fail "the database records no synthesized cell area and no netlist is given"
}
puts [format "Area: cell area now %.1f um2, %+.1f%% over synthesis" \
  $cell_area [expr {100.0 * ($cell_area - $synthesized_area) / $synthesized_area}]]

# Starting utilization
set utilization [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}]
judge utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "starting %.2f%%, target %.0f%% within %.1f point" $utilization $utilization_target $utilization_tolerance]
puts [format "Area: utilization with the cells now in the database %.2f%% (not judged)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Outline aspect ratio
foreach {name width height} [list die_ratio $die_width $die_height core_ratio $core_width $core_height] {
  set ratio [expr {$width / $height}]
  judge $name [expr {abs($ratio - $ratio_target) <= $ratio_tolerance}] \
    [format "%.3f, target %.1f within %.1f" $ratio $ratio_target $ratio_tolerance]
}

# Threshold-voltage mix
dict for {flavor count} $flavor_count {
  if {$count == 0} continue
  puts [format "Area: flavor %-5s %6d cells (%.2f%%), %.1f um2 (%.2f%%)" $flavor $count \
    [expr {100.0 * $count / $cell_count}] [dict get $flavor_area $flavor] \
    [expr {100.0 * [dict get $flavor_area $flavor] / $cell_area}]]
}
set slvt_share [expr {100.0 * [dict get $flavor_count SL] / $cell_count}]
judge slvt_share [expr {$slvt_share <= $slvt_limit}] \
  [format "%.2f%% of %d cells, at most %.0f%%" $slvt_share $cell_count $slvt_limit]

if {[llength $failures]} { fail [join $failures "; "] }
puts [format "Area: utilization %.2f%%, die ratio %.3f, SLVT %.2f%%" $utilization \
  [expr {$die_width / $die_height}] $slvt_share]
puts "CHECK area PASS"
exit 0
