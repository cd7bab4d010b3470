# Scan chain stitching
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

read_db $build_dir/3_place.odb
set block [ord::get_db_block]
set db [ord::get_db]

proc is_repeater {master_name} {
  regexp {^(BUFx|HB[0-9]|INVx|CKINV)} $master_name
}

# Only input of a buffer or inverter, and its net
proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  utl::error FLW 39 "[$inst getName] has no input."
}

proc input_net {inst} {
  [input_pin $inst] getNet
}

# Cell that drives a net
proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Input port that drives a net through clock gates, buffers and inverters
proc source_port {net} {
  global port_of_net
  set name [$net getName]
  if {[info exists port_of_net($name)]} { return $port_of_net($name) }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
  }
  foreach iterm [$net getITerms] {
    if {$port ne "" || ![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set port [source_port [[$inst findITerm CLK] getNet]]
    } elseif {[is_repeater $master_name] && [input_net $inst] ne "NULL"} {
      set port [source_port [input_net $inst]]
    }
  }
  set port_of_net($name) $port
  return $port
}

proc pin_center {bterm} {
  set pin [$bterm getBBox]
  list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort the scan flops by clock
# Synchronizer stages were never swapped, so every flop left with a plain master stays off
# the chains.
set domains {core_clk fabric_clk}
set flops [dict create core_clk {} fabric_clk {}]
set off_chain {}
set reset_registers {}
set scan_enable [$block findNet scan_en]
set enables_connected 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    if {![regexp $synchronizer_pattern [$inst getName]]} {
      utl::error FLW 49 "[$inst getName] is a plain flop outside the synchronizers."
    }
    lappend off_chain [$inst getName]
    if {[regexp {reset_synchronizer\.(reset|port_block)\$} [$inst getName]]} {
      dict lappend reset_registers [source_port [[$inst findITerm CLK] getNet]] $inst
    }
    continue
  }
  if {![string match SDF* $master_name]} continue
  if {![string match SDFH* $master_name]} {
    utl::error FLW 40 "[$inst getName] ($master_name) is not a rising-edge scan flop."
  }
  if {[regexp $synchronizer_pattern [$inst getName]]} {
    utl::error FLW 41 "Synchronizer stage [$inst getName] is a scan flop."
  }
  set clock [source_port [[$inst findITerm CLK] getNet]]
  if {$clock ni $domains} {
    utl::error FLW 42 "Clock of [$inst getName] traces to '$clock', not to core_clk or fabric_clk."
  }
  dict lappend flops $clock $inst

  # Connect SE where the swap left it elsewhere
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
    [$inst findITerm SE] connect $scan_enable
    incr enables_connected
  }
}
puts "Scan stitch: [llength [dict get $flops core_clk]] core_clk and [llength [dict get $flops fabric_clk]] fabric_clk scan flops, $enables_connected SE pins connected to scan_en"

# Order flops as a serpentine over horizontal bands, upward or downward
# The band height sqrt(3A/n) keeps a serpentine through n evenly spread points in area A
# shortest. It is rounded to whole rows.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc serpentine {insts upward} {
  global row_height
  if {[llength $insts] == 0} { return {} }
  set x_values [lmap inst $insts {lindex [center $inst] 0}]
  set y_values [lmap inst $insts {lindex [center $inst] 1}]
  set x_min [tcl::mathfunc::min {*}$x_values]
  set y_min [tcl::mathfunc::min {*}$y_values]
  set area [expr {double([tcl::mathfunc::max {*}$x_values] - $x_min + $row_height) * ([tcl::mathfunc::max {*}$y_values] - $y_min + $row_height)}]
  set band [expr {max(1, round(sqrt(3.0 * $area / [llength $insts]) / $row_height)) * $row_height}]
  set bands [dict create]
  foreach inst $insts x $x_values y $y_values {
    dict lappend bands [expr {($y - $y_min) / $band}] [list $x $inst]
  }
  set indices [lsort -integer [dict keys $bands]]
  if {!$upward} { set indices [lreverse $indices] }
  set order {}
  set eastward 1
  foreach index $indices {
    set members [lsort -integer -index 0 [dict get $bands $index]]
    if {!$eastward} { set members [lreverse $members] }
    foreach member $members { lappend order [lindex $member 1] }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Order a group up its western half and down its eastern half, so that both ends lie south
proc loop_order {insts} {
  set by_x [lsort -integer -index 0 [lmap inst $insts {list [lindex [center $inst] 0] $inst}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap member [lrange $by_x 0 [expr {$half - 1}]] {lindex $member 1}]
  set east [lmap member [lrange $by_x $half end] {lindex $member 1}]
  concat [serpentine $west 1] [serpentine $east 0]
}

# Find the flops that each domain's reset synchronizer clears synchronously
# The flop's name must show a synchronous reset, and the synchronizer's reset or port_block
# register must drive its D through at most two gates besides buffers.
proc reaches_register {net levels registers} {
  set driver [driving_inst $net]
  if {$driver in $registers} { return 1 }
  if {$driver eq "" || $levels < 0 || [regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} { return 0 }
  if {![is_repeater [[$driver getMaster] getName]]} { incr levels -1 }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_register [$iterm getNet] $levels $registers]} {
      return 1
    }
  }
  return 0
}

set reset_flops {}
foreach domain $domains {
  if {![dict exists $reset_registers $domain] || [llength [dict get $reset_registers $domain]] != 2} {
    utl::error FLW 51 "The reset synchronizer registers on $domain are not found."
  }
  foreach inst [dict get $flops $domain] {
    if {[regexp {\$_SDFFE?_P[PN][01]P?_$} [$inst getName]]
        && [reaches_register [[$inst findITerm D] getNet] 2 [dict get $reset_registers $domain]]} {
      dict set reset_flops $inst $domain
    }
  }
}

# Cut the core domain into eight strips of equal flop count, west to east
set core_chains 8
set by_x [lsort -integer -index 0 [lmap inst [dict get $flops core_clk] {list [lindex [center $inst] 0] $inst}]]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [loop_order [lmap member [lrange $by_x $first $last] {lindex $member 1}]]
}
lappend chains [loop_order [dict get $flops fabric_clk]]
set chain_clock [concat [lrepeat $core_chains core_clk] fabric_clk]

# End every chain on a reset flop on the way from its last flop to its scan_out pin
# In function mode scan_out then shows a known value once the reset has been applied. A
# chain without a reset flop of its own takes the best one of another chain of its clock and
# gives that chain its own flop nearest to it, so that the lengths stay equal.
proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

set ends {}
set borrowed 0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set order [lindex $chains $chain]
  set last [center [lindex $order end]]
  set pin [pin_center [$block findBTerm "scan_out\[$chain\]"]]
  set others [lsearch -all -exact $chain_clock [lindex $chain_clock $chain]]
  set others [lsearch -all -inline -not -exact $others $chain]
  set best ""
  foreach donors [list $chain $others] {
    foreach donor $donors {
      foreach inst [lindex $chains $donor] {
        if {![dict exists $reset_flops $inst] || $inst in $ends} continue
        set detour [expr {[distance $last [center $inst]] + [distance [center $inst] $pin]}]
        if {$best eq "" || $detour < $best_detour} {
          set best $inst
          set best_chain $donor
          set best_detour $detour
        }
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 50 "No flop on [lindex $chain_clock $chain] has a synchronous reset."
  }
  if {$best_chain != $chain} {
    set nearest [lindex [lsort -integer -index 0 [lmap inst $order {list [distance [center $inst] [center $best]] $inst}]] 0 1]
    set index [lsearch -exact $order $nearest]
    set order [lreplace $order $index $index]
    set donor_order [lindex $chains $best_chain]
    set index [lsearch -exact $donor_order $best]
    lset chains $best_chain [lreplace $donor_order $index $index $nearest]
    incr borrowed
  } else {
    set index [lsearch -exact $order $best]
    set order [lreplace $order $index $index]
  }
  lset chains $chain [concat $order [list $best]]
  lappend ends $best
}
puts "Scan stitch: [dict size $reset_flops] flops cleared by a reset synchronizer, $borrowed chain ends taken from another chain of their clock"

# Net on an output pin, created if the pin has none
proc output_net {iterm name} {
  global block
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Place a new cell at a point, inside the core
proc place_at {inst point} {
  global block
  set core [$block getCoreArea]
  set x [expr {min(max([lindex $point 0], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([lindex $point 1], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Remove a driver and the buffers and ties behind it that drive nothing else
proc remove_driver {inst} {
  while {$inst ne ""} {
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
      odb::dbInst_destroy $inst
      return
    }
    if {![is_repeater $master_name]} {
      utl::error FLW 45 "[$inst getName] ($master_name) drives a scan_out port."
    }
    set net [input_net $inst]
    odb::dbInst_destroy $inst
    if {$net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 1
        || ![[lindex [$net getITerms] 0] isOutputSignal]} return
    set inst [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
  }
}

lassign $pass_buffer buffer_name buffer_input buffer_output
set buffer_master [$db findMaster $buffer_name]
set added_buffers {}

# Stitch each chain
# SDFHx1 has only QN, so every flop inverts the bit it passes on.
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  if {[llength $members] == 0} {
    utl::error FLW 43 "Chain $chain has no flops."
  }

  # Buffer scan_in at its pin
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {[llength [$in_net getITerms]] != 0} {
    utl::error FLW 44 "scan_in\[$chain\] already has loads."
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  place_at $buffer [pin_center $in_port]
  lappend added_buffers $buffer
  [$buffer findITerm $buffer_input] connect $in_net
  set previous [output_net [$buffer findITerm $buffer_output] scan_chain${chain}_in]

  # Link each flop's SI to the previous QN
  set position 0
  foreach inst $members {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN] scan_chain${chain}_link$position]
    incr position
  }

  # Drive scan_out from the last QN through a new buffer beside the last flop
  # The buffer, not the flop, drives the wire to the pin, which can be 200 um long. The tie
  # and the buffers that the flow placed between it and the port are removed.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  if {[llength [$out_net getITerms]] > 1} {
    utl::error FLW 52 "scan_out\[$chain\] shares its net with other pins."
  }
  remove_driver [driving_inst $out_net]
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  place_at $buffer [center [lindex $members end]]
  lappend added_buffers $buffer
  [$buffer findITerm $buffer_input] connect $previous
  [$buffer findITerm $buffer_output] connect $out_net
}

# Legalize the port buffers and connect their supplies
detailed_placement
check_placement -verbose
global_connect

# Write the chain table and summary
set table [open $build_dir/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock\tinverted"
set summary [open $report_dir/scan_stitch.txt w]
set total_wire 0.0
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set members [lindex $chains $chain]
  set clock [lindex $chain_clock $chain]

  # Trace the chain back from scan_out and compare it with the intended order
  set traced {}
  set inst [driving_inst [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  while {$inst ne "" && [is_repeater [[$inst getMaster] getName]]} {
    set inst [driving_inst [input_net $inst]]
  }
  while {$inst ne "" && [string match SDF* [[$inst getMaster] getName]]} {
    set traced [linsert $traced 0 $inst]
    if {[llength $traced] > [llength $members]} break
    set inst [driving_inst [[$inst findITerm SI] getNet]]
  }
  set start_port ""
  if {$inst ne "" && [[$inst getMaster] getName] eq $buffer_name} {
    set start_port [join [lmap bterm [[input_net $inst] getBTerms] {$bterm getName}]]
  }
  if {$start_port ne "scan_in\[$chain\]" || $traced ne $members} {
    utl::error FLW 47 "Chain $chain traces to [llength $traced] flops in another order than it was stitched."
  }

  # Estimate the added wire from pin to pin
  set out_driver [driving_inst [[$block findBTerm "scan_out\[$chain\]"] getNet]]
  set points [concat [list [pin_center [$block findBTerm "scan_in\[$chain\]"]] [center $inst]] \
    [lmap member $members {center $member}] \
    [list [center $out_driver] [pin_center [$block findBTerm "scan_out\[$chain\]"]]]]
  set wire 0
  set longest 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set link [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    incr wire $link
    set longest [expr {max($longest, $link)}]
  }
  set wire_mm [expr {[ord::dbu_to_microns $wire] / 1000.0}]
  set total_wire [expr {$total_wire + $wire_mm}]

  set position 0
  foreach member $members {
    puts $table "$chain\t$position\t[$member getName]\t$clock\t[expr {($position + 1) % 2}]"
    incr position
  }
  set inverted [expr {[llength $members] % 2}]
  set line [format "chain %d %s %d flops, scan_out %s, %.2f mm, longest link %.1f um" $chain $clock \
    [llength $members] [expr {$inverted ? "inverted" : "true"}] $wire_mm [ord::dbu_to_microns $longest]]
  puts "Scan stitch: $line"
  puts $summary $line
}
close $table

set lengths [lmap members [lrange $chains 0 [expr {$core_chains - 1}]] {llength $members}]
set line [format "core chains %d to %d flops, fabric chain %d flops, %.2f mm of chain wire, %d port buffers added" \
  [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] [llength [lindex $chains end]] $total_wire [llength $added_buffers]]
puts "Scan stitch: $line"
puts $summary $line
foreach name [lsort $off_chain] {
  set kind [expr {[string match *reset_synchronizer* $name] ? "reset synchronizer" : "synchronizer"}]
  puts "Scan stitch: off the chains ($kind): $name"
  puts $summary "off_chain $name"
}
close $summary

write_db $build_dir/3_1_scan_stitch.odb
