# Functional ECO: fan-in cones copied into the routed database
source flow/settings.tcl
source flow/corners.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Record every net's pins before the change
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  lsort $pins
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before_pins [$net getName] [net_pins $net]
}
set before_location [dict create]
foreach inst [$block getInsts] {
  dict set before_location [$inst getName] [$inst getLocation]
}

# Read the cones
set cells {}
set boundary [dict create]
set registers {}
set stream [open $::env(ECO_CONES) r]
while {[gets $stream line] >= 0} {
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell { lappend cells [lrange $fields 1 end] }
    boundary { dict set boundary [lindex $fields 1] [lrange $fields 2 3] }
    register { lappend registers [lrange $fields 1 3] }
    default { utl::error FLW 80 "Unknown cone line: $line" }
  }
}
close $stream
puts "ECO cones: [llength $cells] cells, [dict size $boundary] boundary nets, [llength $registers] registers"

# Find instances by their netlist names
# The database keeps the brackets of flattened register names escaped.
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
  return $inst
}

# Find the boundary nets in the database
# Registers, ties and ports keep their names through the flow, so each boundary net is found
# from its driver.
set net_map [dict create]
dict for {name driver} $boundary {
  lassign $driver instance pin
  if {$instance eq "port"} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 81 "No port $name" }
    dict set net_map $name [$bterm getNet]
    continue
  }
  set inst [find_inst $block $instance]
  if {$inst eq "NULL"} {
    utl::error FLW 82 "No instance $instance drives $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { utl::error FLW 83 "No net on $instance/$pin" }
  dict set net_map $name [$iterm getNet]
}

# Create the cone cells and their nets
set index 0
set new_insts {}
foreach cell $cells {
  lassign $cell name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { utl::error FLW 84 "No master $master_name" }
  set inst [odb::dbInst_create $block $master eco_cone_$index]
  incr index
  lappend new_insts $inst
  foreach connection $pins {
    lassign [split $connection =] pin net_name
    if {![dict exists $net_map $net_name]} {
      dict set net_map $net_name [odb::dbNet_create $block eco_cone_net_[dict size $net_map]]
    }
    [$inst findITerm $pin] connect [dict get $net_map $net_name]
  }
}

# Move each register's data pin to its new cone
set old_nets {}
foreach register $registers {
  lassign $register name pin root
  set inst [find_inst $block $name]
  if {$inst eq "NULL"} { utl::error FLW 85 "No register $name" }
  set iterm [$inst findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [dict get $net_map $root]
}

# Remove the gates that no longer drive anything
# Sequential cells, macros and clock cells are never removed; only their loads change.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
proc loads {net} {
  expr {[llength [$net getITerms]] - ([driver_iterm $net] ne "NULL") + [llength [$net getBTerms]]}
}
# The work list holds net names, since a net can be reached twice and its handle dies with it.
set removed {}
set work $old_nets
while {[llength $work] > 0} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [loads $net] > 0} continue
  set driver [driver_iterm $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [$net getSigType] eq "CLOCK"
        || [regexp {^(ICG|DFF|SDF|TIE)} [$master getName]]} continue
    set dead 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} { set dead 0 }
    }
    if {!$dead} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} { lappend work [$input getName] }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "ECO cones: [llength $new_insts] cells added, [llength $removed] removed"

# Place the new cells near what they connect to
# Each new cell starts at the mean of its placed neighbours, repeated so that the cells inside
# a cone spread between their registers and sources. Every other cell is locked, and the
# fillers give way only where a new cell lands.
global_connect
foreach pass {1 2 3 4 5 6 7 8} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced] && [lsearch -exact $new_insts $neighbour] < 0} continue
        if {![$neighbour isPlaced] && $pass == 1} continue
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
    }
  }
}
# Only fillers within 10 um of the cones' first places give way, since recreating all of them
# takes minutes.
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set window_x_low 1e12
set window_y_low 1e12
set window_x_high -1e12
set window_y_high -1e12
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set window_x_low [expr {min($window_x_low, $x - $margin)}]
  set window_y_low [expr {min($window_y_low, $y - $margin)}]
  set window_x_high [expr {max($window_x_high, $x + $margin)}]
  set window_y_high [expr {max($window_y_high, $y + $margin)}]
}
foreach inst $new_insts {
  if {![$inst isPlaced]} { utl::error FLW 86 "[$inst getName] connects to nothing placed" }
}
set fillers {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set in_window [expr {$x >= $window_x_low && $x <= $window_x_high && $y >= $window_y_low && $y <= $window_y_high}]
  if {$in_window && [string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  } elseif {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set_dont_use $kit_dont_use
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before_location [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Put back every filler that no new cell overlaps
set boxes [lmap inst $new_insts { $inst getBBox }]
set kept 0
set given_way {}
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set x_high [expr {$x + [$master getWidth]}]
  set y_high [expr {$y + [$master getHeight]}]
  set clear 1
  foreach box $boxes {
    if {$x < [$box xMax] && $x_high > [$box xMin] && $y < [$box yMax] && $y_high > [$box yMin]} {
      set clear 0
      break
    }
  }
  if {!$clear} {
    lappend given_way $filler
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr kept
}
puts "ECO cones: [expr {[llength $fillers] - $kept}] of [llength $fillers] fillers give way"

# Fill the sites that the new cells left free
# Each filler that gave way is replaced by one-site fillers of its own flavor wherever no new
# cell stands. The finishing script's filler placement would name its cells after row and count,
# as the kept fillers already are, so these take a prefix of their own.
set filler_index 0
foreach filler $given_way {
  lassign $filler name master_name location orient
  set master [$db findMaster $master_name]
  set single [$db findMaster [regsub {FILLER_} $master_name {FILLERxp5_}]]
  set site_width [$single getWidth]
  lassign $location x y
  set x_high [expr {$x + [$master getWidth]}]
  for {set site_x $x} {$site_x < $x_high} {incr site_x $site_width} {
    set free 1
    foreach box $boxes {
      if {$site_x < [$box xMax] && $site_x + $site_width > [$box xMin] && $y < [$box yMax] && $y + [$master getHeight] > [$box yMin]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create $block $single ECO_FILLER_$filler_index]
    incr filler_index
    $inst setOrient $orient
    $inst setLocation $site_x $y
    $inst setPlacementStatus PLACED
  }
}
puts "ECO cones: $filler_index one-site fillers fill the free sites"

global_connect
check_placement -verbose

# List the moved cells and the nets whose pins changed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_location $name] && [dict get $before_location $name] ne [$inst getLocation]} {
    puts "ECO cones: moved $name"
    incr moved
  }
}
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    lappend touched $name
  }
}

# Remove the wires of the changed nets, which still reach pins that are gone
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set stream [open $build_dir/eco_nets.txt w]
puts $stream [join [lsort $touched] \n]
close $stream
set stream [open $build_dir/eco_removed.txt w]
puts $stream [join [lsort $removed] \n]
close $stream
set summary [open $report_dir/eco_cones.txt w]
puts $summary "cells_added [llength $new_insts]"
puts $summary "cells_removed [llength $removed]"
puts $summary "cells_moved $moved"
puts $summary "nets_changed [llength $touched]"
close $summary
puts "ECO cones: [llength $new_insts] added, [llength $removed] removed, $moved moved, [llength $touched] nets to route"

write_db $build_dir/7_1_cones.odb
write_def $build_dir/7_1_cones.def
