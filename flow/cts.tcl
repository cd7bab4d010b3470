# Clock tree
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(NUM_CORES)

read_db $build_dir/3_1_scan_stitch.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Read the slow corner
# The tree builder finds no master for its dummy loads with two corners loaded, so the tree
# is built at the slow corner alone and repaired in a session of its own.
foreach library [concat $slow_liberty $rvt_liberty $macro_liberty] { read_liberty $library }
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]

# Set wire parasitics, layers and the cells repair may use
# Clock wires are estimated on the layer that the upper tree is meant to use, not at the
# kit's 51 ohm/um, which matches no layer that a clock net uses.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use
set core_clock [$block findNet core_clk]

proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [pin_center $iterm] sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Keep a point off the macros
# A buffer over a macro would be legalized far away, so it goes to the nearest macro edge
# outside the halo.
set macro_boxes {}
set halo [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc legal_point {x y} {
  global macro_boxes
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] [list [expr {$y - $y0}] $x $y0]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  list $x $y
}

proc place_cell {inst x y} {
  lassign [legal_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Take the SRAM clock pins off the tree
# Each SRAM gets a buffer of its own in the channel that its pins face, and that buffer is
# a sink of the register tree like a clock gate.
set sram_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set sram_buffers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $core_clock} {
    utl::error FLW 61 "SRAM [$inst getName] is not clocked by core_clk."
  }
  lassign [pin_center $pin] pin_x pin_y
  $pin disconnect
  set buffer [odb::dbInst_create $block $sram_buffer "[$inst getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$inst getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $core_clock
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  place_cell $buffer [expr {$pin_x + $side * [ord::microns_to_dbu 2.0]}] [expr {$pin_y - [ord::microns_to_dbu 1.0]}]
  lappend sram_buffers $buffer
}
puts "Clock tree: [llength $sram_buffers] SRAM clock pins on buffers of their own"

# Split the clock gates into local copies
# Each copy drives at most 16 flops within 30 um, from the centre of its group, so that a
# gated flop sits one gate below the tree. Left whole, a gate drove up to 1,440 flops across
# the core and its branch ran 100 ps late. Copies of 20 to 24 flops took 38 to 45 ps at SS
# against 31 to 34 ps for 12 to 16, and set the latest sinks and the worst setup launch.
set group_size 16
set group_span 30.0
proc split_group {sinks} {
  global group_size group_span
  set xs [lmap sink $sinks {lindex [pin_center $sink] 0}]
  set ys [lmap sink $sinks {lindex [pin_center $sink] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $group_size && [ord::dbu_to_microns [expr {$width + $height}]] <= $group_span} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap sink $sinks {list $sink [lindex [pin_center $sink] $axis]}]]
  set half [expr {[llength $sorted] / 2}]
  concat \
    [split_group [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]] \
    [split_group [lmap entry [lrange $sorted $half end] {lindex $entry 0}]]
}
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks [lsearch -all -inline -not -exact [$gated_net getITerms] [$gate findITerm GCLK]]
  $gate swapMaster $gate_master
  set index 0
  foreach group [split_group $sinks] {
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
      foreach pin {CLK ENA SE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach sink $group {
        $sink disconnect
        $sink connect $net
      }
      incr copies
    }
    place_cell $inst {*}[centroid $group]
    incr index
  }
}
puts "Clock tree: [llength $gates] clock gates split into [expr {[llength $gates] + $copies}]"

# Give the free-running flops a local buffer
# Groups of free-running flops get a buffer in place of a gate copy, so that every flop
# sits one cell below the filled tree and the free branches are not a gate delay early.
# The buffer grows with the group, as the delay of a gate copy grows with its flops.
set group_masters {8 BUFx2_ASAP7_75t_SL 16 BUFx3_ASAP7_75t_SL 24 BUFx4f_ASAP7_75t_SL}
set free_flops {}
foreach iterm [$core_clock getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]] || [$inst getName] in [lmap b $sram_buffers {$b getName}]} continue
  if {[$iterm isInputSignal]} { lappend free_flops $iterm }
}
set group_buffers {}
set index 0
foreach group [split_group $free_flops] {
  foreach {limit name} $group_masters {
    set group_master [$db findMaster $name]
    if {[llength $group] <= $limit} break
  }
  set buffer [odb::dbInst_create $block $group_master "core_clk_group_buffer_$index"]
  set net [odb::dbNet_create $block "core_clk_group_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $core_clock
  [$buffer findITerm Y] connect $net
  foreach sink $group {
    $sink disconnect
    $sink connect $net
  }
  place_cell $buffer {*}[centroid $group]
  lappend group_buffers $buffer
  incr index
}
puts "Clock tree: [llength $free_flops] free-running flops on [llength $group_buffers] group buffers"

# Find the tap regions
# The sinks (gate copies, group and SRAM buffers) are first split in halves of equal count
# along the longer side of their box, and the centroids of those parts seed a k-means pass,
# which keeps each region on one side of the macros.
set tree_depth 4
set tree_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tap_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tree_sinks [lmap iterm [$core_clock getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
proc split_axis {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  expr {$width >= $height ? 0 : 1}
}
proc halve {points depth} {
  if {$depth == 0} { return [list $points] }
  set sorted [lsort -integer -index [split_axis $points] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [halve [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
    [halve [lrange $sorted $half end] [expr {$depth - 1}]]
}
set points [lmap sink $tree_sinks {list {*}[pin_center $sink] $sink}]
set centers {}
foreach part [halve $points $tree_depth] {
  lappend centers [list [expr {[tcl::mathop::+ {*}[lmap p $part {lindex $p 0}]] / [llength $part]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $part {lindex $p 1}]] / [llength $part]}]]
}
for {set pass 0} {$pass < 20} {incr pass} {
  set members [lrepeat [llength $centers] {}]
  foreach point $points {
    lassign $point x y
    set best 0
    set best_distance ""
    set index 0
    foreach center $centers {
      lassign $center cx cy
      set distance [expr {double($x - $cx) ** 2 + double($y - $cy) ** 2}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lset members $best [concat [lindex $members $best] [list $point]]
  }
  set index 0
  foreach part $members {
    if {[llength $part]} {
      lset centers $index [list [expr {[tcl::mathop::+ {*}[lmap p $part {lindex $p 0}]] / [llength $part]}] \
        [expr {[tcl::mathop::+ {*}[lmap p $part {lindex $p 1}]] / [llength $part]}]]
    }
    incr index
  }
}
set taps {}
foreach center $centers part $members {
  if {[llength $part]} { lappend taps [list {*}$center [lmap p $part {lindex $p 2}]] }
}

# Build the upper tree over the taps
# The taps are split in halves along the longer side of their box. Each node stands midway
# between its two children, so that both wires below it have the same length. Nodes of the
# second and fourth levels get no buffer, so each buffer drives four nodes below it, which
# came out 40 ps faster at the slow corner than a buffer at every level.
proc bisect {taps} {
  if {[llength $taps] == 1} {
    lassign [lindex $taps 0] x y sinks
    return [list $x $y {} $sinks]
  }
  set sorted [lsort -integer -index [split_axis $taps] $taps]
  set half [expr {[llength $sorted] / 2}]
  set low [bisect [lrange $sorted 0 [expr {$half - 1}]]]
  set high [bisect [lrange $sorted $half end]]
  list [expr {([lindex $low 0] + [lindex $high 0]) / 2}] [expr {([lindex $low 1] + [lindex $high 1]) / 2}] \
    [list $low $high] {}
}
set tap_nets {}
set tree_buffers 0
set skipped_levels {1 3}
proc build_node {node input_net name level} {
  global block tree_master tap_master tap_nets tree_buffers skipped_levels
  lassign $node x y children sinks
  set net $input_net
  if {[llength $children] == 0 || $level ni $skipped_levels} {
    set master [expr {[llength $children] ? $tree_master : $tap_master}]
    set inst [odb::dbInst_create $block $master "core_clk_tree_$name"]
    set net [odb::dbNet_create $block "core_clk_tree_net_$name"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $net
    place_cell $inst $x $y
    incr tree_buffers
  }
  if {[llength $children] == 0} {
    foreach sink $sinks {
      $sink disconnect
      $sink connect $net
    }
    lappend tap_nets $net
    return
  }
  set index 0
  foreach child $children {
    build_node $child $net "${name}_$index" [expr {$level + 1}]
    incr index
  }
}
set tree [bisect $taps]

# Drive the tree from the clock pin
# Repeaters split the wire from the pin to the first node into pieces of at most
# 90 um, running north first and then east.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {[$port_box yMax] + [ord::microns_to_dbu 1.5]}]
lassign $tree end_x end_y
set length [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
set spacing [ord::microns_to_dbu 90]
set repeaters [expr {max(1, int(ceil(double($length) / $spacing)))}]
set root_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set net $core_clock
for {set index 0} {$index < $repeaters} {incr index} {
  set walked [expr {$length * $index / $repeaters}]
  set rise [expr {abs($end_y - $start_y)}]
  if {$walked <= $rise} {
    set x $start_x
    set y [expr {$start_y + ($end_y > $start_y ? $walked : -$walked)}]
  } else {
    set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($walked - $rise)}]
    set y $end_y
  }
  set inst [odb::dbInst_create $block $root_master "core_clk_root_$index"]
  set output [odb::dbNet_create $block "core_clk_root_net_$index"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  place_cell $inst $x $y
  set net $output
}
build_node $tree $net t 0
puts [format "Clock tree: %d sinks, %d root buffers, %d tree buffers, %d taps, first node at (%.1f, %.1f) um" \
  [llength $tree_sinks] $repeaters $tree_buffers [llength $tap_nets] \
  [ord::dbu_to_microns [lindex $tree 0]] [ord::dbu_to_microns [lindex $tree 1]]]
foreach tap $taps {
  puts [format "Clock tree: tap at (%.1f, %.1f) um, %d sinks" [ord::dbu_to_microns [lindex $tap 0]] \
    [ord::dbu_to_microns [lindex $tap 1]] [llength [lindex $tap 2]]]
}

# Legalize the new cells
detailed_placement
estimate_parasitics -placement

# Fill the tap regions
# Naming the tap nets keeps the upper tree as built. The nets behind the gate copies and
# group buffers are left out, so each of those drives its flops directly.
clock_tree_synthesis \
  -clk_nets [concat [lmap net $tap_nets {$net getName}] fabric_clk] \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40

# Remove the tree builder's root buffers
# The tree builder puts a root buffer on each tap net, beside the tap buffer that already
# drives it, so it only adds a stage.
set removed 0
foreach net $tap_nets {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} continue
  set root_buffer [[lindex $loads 0] getInst]
  if {![string match clkbuf_* [$root_buffer getName]]} continue
  set below [[$root_buffer findITerm Y] getNet]
  foreach iterm [$below getITerms] {
    if {[$iterm getInst] eq $root_buffer} continue
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $root_buffer
  odb::dbNet_destroy $below
  incr removed
}
puts "Clock tree: $removed root buffers of the tree builder removed"
detailed_placement

# Report the tree
set report [open $report_dir/cts_tree.txt w]
foreach net $tap_nets {
  set line [format "%s: %d loads" [$net getName] [expr {[llength [$net getITerms]] - 1}]]
  puts $report $line
}
foreach buffer [concat $sram_buffers $group_buffers] {
  puts $report "[$buffer getName] on [[[$buffer findITerm A] getNet] getName]"
}
close $report
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report_dir/cts_skew.txt

write_db $build_dir/4_1_cts.odb
