# Floorplan and scan targets
source flow/settings.tcl
set database $::env(CHECK_DB)

read_db $database
set block [ord::get_db_block]

# Legalize a global placement, without writing it back
# A global placement leaves cells inside the macro halos, which the legalizer honours, so
# the keep-outs are judged on the legalized cells.
if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE) eq "1"} {
  detailed_placement
  puts "Check: cells legalized before the keep-outs are judged"
}

# Apply a DEF of component placements, if one is given
# Fixed components can't be moved by a DEF, so every instance is unfixed first; the check
# writes nothing back.
if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} { $inst setPlacementStatus PLACED }
  }
  read_def -incremental $::env(CHECK_DEF)
  puts "Check: component placements from $::env(CHECK_DEF)"
}

set failures 0
proc result {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Starting utilization
# The synthesized cell area is the one the floorplan stage recorded, before scan flops,
# taps and repair grew it.
set property [odb::dbDoubleProperty_find $block synthesized_cell_area_um2]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
if {$property eq "NULL"} {
  result utilization 0 "the database has no synthesized cell area"
} else {
  set utilization [expr {([$property getValue] + $macro_area) / ($core_width * $core_height)}]
  result utilization [expr {abs($utilization - 0.53) <= $utilization_tolerance && $core_utilization == 0.53}] \
    "[format %.2f [expr {100 * $utilization}]]% at the start, target 53% within [format %.1f [expr {100 * $utilization_tolerance}]] points, setting [format %.2f $core_utilization]"
}

# Outline
set ratio [expr {$core_width / $core_height}]
result outline [expr {abs($ratio - 2.0) <= 0.05 && $core_aspect_ratio == 0.5}] \
  "core [format %.3f $core_width] x [format %.3f $core_height] um, ratio [format %.3f $ratio], target 2 within 0.05"

# Macro band: order, orientation, north edge and keep-outs
set halo [ord::microns_to_dbu $macro_halo]
set previous_x -1
set order_ok 1
set band_details {}
foreach entry $macro_band {
  lassign $entry pattern master_name orientation gap
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp "^${pattern}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    result macros 0 "$pattern of $master_name found [llength $found] times"
    set order_ok 0
    continue
  }
  set macro [lindex $found 0]
  set box [$macro getBBox]
  set problems {}
  if {[$macro getOrient] ne $orientation} { lappend problems "orientation [$macro getOrient], not $orientation" }
  if {[$box yMax] != [$core yMax]} { lappend problems "top edge [um [$box yMax]] um, not flush with the core at [um [$core yMax]] um" }
  if {[$box xMin] <= $previous_x} { lappend problems "out of west-to-east order" }
  set previous_x [$box xMin]
  set pin [[$macro findITerm {rd_out[0]}] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {($pin_y - [ord::microns_to_dbu 0.012]) % [ord::microns_to_dbu 0.048] != 0} { lappend problems "pins off the M4 tracks" }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo
        && [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
      incr intruders
    }
  }
  if {$intruders} { lappend problems "$intruders cells inside the keep-out" }
  result macros [expr {[llength $problems] == 0}] \
    "[$macro getName] at ([um [$box xMin]], [um [$box yMin]]) [$macro getOrient][expr {[llength $problems] ? ": [join $problems {, }]" : ""}]"
}

# Pin sides
set band_bottom [expr {[$core yMax] - [ord::microns_to_dbu 84.0] - $halo}]
set corner_distance [ord::microns_to_dbu 10.0]
foreach group $pin_groups {
  lassign $group pattern edge layer span
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    incr count
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} { lappend misplaced [$bterm getName]; continue }
    foreach bpin $pins {
      foreach shape [$bpin getBoxes] {
        set on_edge [switch $edge {
          west  { expr {[$shape xMin] == [$die xMin] && [$shape yMax] <= $band_bottom} }
          east  { expr {[$shape xMax] == [$die xMax] && [$shape yMax] <= $band_bottom} }
          south { expr {[$shape yMin] == [$die yMin]} }
        }]
        if {!$on_edge || [[$shape getTechLayer] getName] ne $layer} { lappend misplaced [$bterm getName] }
      }
    }
  }
  result pins [expr {$count > 0 && [llength $misplaced] == 0}] \
    "$count ports $pattern on the $edge edge on $layer[expr {[llength $misplaced] ? ", off: [lrange [lsort -unique $misplaced] 0 4]" : ""}]"
}
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set clock_box [lindex [$clock_pin getBoxes] 0]
set clock_distance [expr {[$clock_box xMin] - [$die xMin] + [$clock_box yMin] - [$die yMin]}]
result pins [expr {$clock_distance <= $corner_distance}] \
  "core_clk [um $clock_distance] um from the southwest corner, at most [um $corner_distance]"

# Routing layers
set signal_top [[[ord::get_db_tech] findLayer [lindex $signal_layers 1]] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $signal_top} { incr high_wires; break }
  }
}
result layers [expr {$signal_layers eq {M2 M7} && [lindex $clock_layers 1] eq "M7" && $high_wires == 0}] \
  "signals [join $signal_layers -], clocks [join $clock_layers -], $high_wires signal nets above [lindex $signal_layers 1]"

# Scan flops
set plain {}
set scan 0
set synchronizer_stages 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF)} $master]} continue
  if {[regexp $synchronizer_pattern [$inst getName]]} {
    incr synchronizer_stages
    if {[string match SDF* $master]} { lappend plain "[$inst getName] (synchronizer on a chain)" }
  } elseif {[string match SDF* $master]} {
    incr scan
    if {[[$inst findITerm SE] getNet] eq "NULL"} { lappend plain "[$inst getName] (SE open)" }
  } else {
    lappend plain [$inst getName]
  }
}
result scan [expr {[llength $plain] == 0 && $scan > 0 && $synchronizer_stages > 0}] \
  "$scan scan flops, $synchronizer_stages synchronizer stages off the chains[expr {[llength $plain] ? ", wrong: [lrange $plain 0 4]" : ""}]"

puts "Check: $failures failed"
exit [expr {$failures ? 1 : 0}]
