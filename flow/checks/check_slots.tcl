# Slice slot distances
set limit_um 2.0

proc fail {figure} {
  puts "CHECK slots FAIL: $figure"
  exit 1
}

# Check the inputs
foreach variable {CHECK_DB CHECK_SLOTS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    fail "no file $::env($variable)"
  }
}
set database $::env(CHECK_DB)
set slot_file $::env(CHECK_SLOTS)

# Read the slots
# Each slot holds the lower-left corner of the cell's placed outline, as the slice stage
# wrote it, so the placed outline's lower-left corner is compared with it.
set slots {}
set stream [open $slot_file r]
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {$line_number == 1} {
    if {$line ne "instance\tx_um\ty_um"} { fail "unexpected header in $slot_file: $line" }
    continue
  }
  if {[string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]
      || ![string is double -strict [lindex $fields 2]]} {
    fail "unparsed line $line_number in $slot_file: $line"
  }
  lappend slots $fields
}
close $stream
if {[llength $slots] == 0} { fail "no slots in $slot_file" }
puts "Slots: [llength $slots] slots read from $slot_file"

# Read the database
read_db $database
set block [ord::get_db_block]
puts "Slots: database $database"

# Measure each register against its slot
set missing {}
set over {}
set largest -1.0
set largest_name ""
set total 0.0
set unfixed 0
puts "Slots: instance, slot x y, placed x y, status, distance (um)"
foreach slot $slots {
  lassign $slot name slot_x slot_y
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "MISSING $name"
    lappend missing $name
    continue
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMin]]
  set y [ord::dbu_to_microns [$box yMin]]
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED COVER}} { incr unfixed }
  set distance [expr {hypot($x - $slot_x, $y - $slot_y)}]
  set total [expr {$total + $distance}]
  if {$distance > $largest} {
    set largest $distance
    set largest_name $name
  }
  set verdict ok
  if {$distance > $limit_um} {
    lappend over $name
    set verdict OVER
  }
  puts [format "%-4s %s  %.3f %.3f  %.3f %.3f  %s  %.3f" $verdict $name $slot_x $slot_y $x $y $status $distance]
}

# Summarize
set measured [expr {[llength $slots] - [llength $missing]}]
if {$measured == 0} { fail "none of the [llength $slots] listed registers is in the database" }
puts "Slots: $measured of [llength $slots] registers found, [llength $missing] missing"
puts "Slots: $unfixed registers no longer fixed"
if {$measured > 0} {
  puts [format "Slots: mean distance %.3f um" [expr {$total / $measured}]]
}
puts [format "Slots: largest distance %.3f um (%s)" $largest $largest_name]
puts "Slots: [llength $over] registers more than $limit_um um from their slot"
foreach name [lrange $over 0 9] { puts "Slots: over the limit: $name" }

set figure [format "largest distance %.3f um, %d over %.1f um, %d missing of %d" \
  $largest [llength $over] $limit_um [llength $missing] [llength $slots]]
if {[llength $over] || [llength $missing]} {
  fail $figure
}
puts "Slots: $figure"
puts "CHECK slots PASS"
exit 0
