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
# The tree is estimated on M5 (19 ohm/um) instead of the kit's 51 ohm/um clock wire, which
# matches no layer that a clock net uses.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use
set core_clock [$block findNet core_clk]

proc pin_center {iterm} {
  lassign [$iterm getAvgXY] found x y
  list $x $y
}

# Take the SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own. They are hung on the register
# tree once it is built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[$pin getNet] ne $core_clock} {
    utl::error FLW 61 "SRAM [$inst getName] is not clocked by core_clk."
  }
  lappend sram_pins $pin
  $pin disconnect
}
puts "Clock tree: [llength $sram_pins] SRAM clock pins taken off core_clk"

# Split the clock gates into local copies
# Each copy drives at most 24 flops within 30 um, from the centre of its group, so that a
# gated flop sits one gate below the tree like an ungated flop sits one leaf buffer below it.
# Left whole, a gate drove up to 1,440 flops across the core and its branch ran 100 ps late.
set group_size 24
set group_span 30.0
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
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
    set x 0
    set y 0
    foreach sink $group {
      lassign [pin_center $sink] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $inst setPlacementStatus PLACED
    incr index
  }
}
puts "Clock tree: [llength $gates] clock gates split into [expr {[llength $gates] + $copies}]"

# Build the trunk
# Four SLVT BUFx16f run from the pin at the southwest corner to the centroid of the clock pins,
# so that the port's BUFx2 drives one input next to the pin. A net never takes the name of
# an instance, because SPEF names a net's inner nodes NET:INDEX and a reader then takes them
# for pins.
set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set trunk_stages 3
set port_box [$block findBTerm core_clk]
set port_box [[lindex [$port_box getBPins] 0] getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [expr {[$port_box yMax] + [ord::microns_to_dbu 1.5]}]
set loads [$core_clock getITerms]
set end_x 0
set end_y 0
foreach load $loads {
  lassign [pin_center $load] x y
  incr end_x $x
  incr end_y $y
}
set end_x [expr {$end_x / [llength $loads]}]
set end_y [expr {$end_y / [llength $loads]}]
set net $core_clock
for {set stage 0} {$stage <= $trunk_stages} {incr stage} {
  set inst [odb::dbInst_create $block $trunk_master "core_clk_trunk_$stage"]
  set output [odb::dbNet_create $block "core_clk_trunk_net_$stage"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  set share [expr {double($stage) / $trunk_stages}]
  $inst setLocation [expr {int($start_x + ($end_x - $start_x) * $share)}] [expr {int($start_y + ($end_y - $start_y) * $share)}]
  $inst setPlacementStatus PLACED
  set net $output
}
set tap_net $net
foreach load $loads {
  $load disconnect
  $load connect $tap_net
}
puts [format "Clock tree: trunk of %d buffers to (%.1f, %.1f) um" [expr {$trunk_stages + 1}] \
  [ord::dbu_to_microns $end_x] [ord::dbu_to_microns $end_y]]

# Legalize the gates and the trunk
detailed_placement
estimate_parasitics -placement

# Build the tree below the trunk
# Naming the tap net keeps the trunk as built. The gated nets are left out, so each gate
# drives its flops directly.
clock_tree_synthesis \
  -clk_nets [list [$tap_net getName] fabric_clk] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 40 \
  -macro_clustering_size 12 \
  -macro_clustering_max_diameter 40

# Hang each SRAM on the tree
# Each SRAM clock pin gets its own buffer on the input net of the nearest clock gate, which is
# a gate of its own register column or a neighbour on the same leaf.
set sram_buffer [$db findMaster BUFx12f_ASAP7_75t_SL]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set report [open $report_dir/cts_sram.txt w]
foreach pin $sram_pins {
  set sram [$pin getInst]
  lassign [pin_center $pin] pin_x pin_y
  set nearest ""
  foreach gate $gates {
    lassign [pin_center [$gate findITerm CLK]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $gate
      set nearest_distance $distance
    }
  }
  set parent [[$nearest findITerm CLK] getNet]
  set buffer [odb::dbInst_create $block $sram_buffer "[$sram getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$sram getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Place the buffer in the channel that the macro's pins face
  set side [expr {[$sram getOrient] eq "MY" ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * [ord::microns_to_dbu 2.0]}] $pin_y
  $buffer setPlacementStatus PLACED
  set line [format "%s on %s beside %s, %.1f um" [$sram getName] [$parent getName] [$nearest getName] \
    [ord::dbu_to_microns $nearest_distance]]
  puts "Clock tree: $line"
  puts $report $line
}
close $report
detailed_placement

# Report the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_clock_skew -setup -digits 1 > $report_dir/cts_skew.txt

write_db $build_dir/4_1_cts.odb
