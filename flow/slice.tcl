# Bit-sliced register columns
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(NUM_CORES)

read_db $build_dir/2_2_scan.odb
set block [ord::get_db_block]
set halo [ord::microns_to_dbu $macro_halo]

proc is_repeater {inst} {
  regexp {^(BUFx|INVx|HB[0-9]|CKINVDC)} [[$inst getMaster] getName]
}

proc is_flop {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# Flops whose D a net reaches through buffers and inverters only
proc read_flops {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    } elseif {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend flops {*}[read_flops [$output getNet]]
        }
      }
    }
  }
  return $flops
}

# Flop that drives a net through buffers and inverters only
proc write_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_flop $inst]} { return $inst }
    if {[is_repeater $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [write_flop [$input getNet]]
        }
      }
    }
  }
  return ""
}

# Collect the SRAM data pins each column flop serves
set served {}
set kind {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match {rd_out*} $pin]} {
      set flops [read_flops $net]
      set column read
    } elseif {[string match {wd_in*} $pin]} {
      set flops [write_flop $net]
      set column write
    } else {
      continue
    }
    foreach flop $flops {
      dict lappend served $flop $iterm
      dict set kind $flop $column
    }
  }
}

# Choose each flop's start point and direction in its channel
# A flop that serves facing macros across one channel goes to the channel's middle; one
# that serves macros in several channels goes beside the middle one of them.
proc pin_side {iterm} {
  set macro [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  if {$pin_x > ([$macro xMin] + [$macro xMax]) / 2} {
    return [list east [$macro xMax]]
  }
  return [list west [$macro xMin]]
}

set targets {}
dict for {flop iterms} $served {
  set sides [lsort -unique [lmap iterm $iterms {lindex [pin_side $iterm] 0}]]
  set edges [lsort -integer -unique [lmap iterm $iterms {lindex [pin_side $iterm] 1}]]
  set pin [[lindex $iterms 0] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[llength $edges] == 2 && [lindex $sides 0] ne [lindex $sides 1] && [llength $sides] == 2} {
    set start [expr {([lindex $edges 0] + [lindex $edges 1]) / 2}]
    set direction 1
  } else {
    set middle [lindex $iterms [expr {[llength $iterms] / 2}]]
    foreach iterm $iterms {
      if {[lindex [pin_side $iterm] 1] == [lindex $edges [expr {[llength $edges] / 2}]]} { set middle $iterm }
    }
    lassign [pin_side $middle] side edge
    set pin [$middle getBBox]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$side eq "east"} {
      set start [expr {$edge + $halo}]
      set direction 1
    } else {
      set start [expr {$edge - $halo}]
      set direction -1
    }
  }
  dict set targets $flop [list $start $direction $pin_y]
}

# Give every column flop the widest drive
# Repair may resize a flop after it is fixed. At the widest size it can only shrink, so it
# never grows into its neighbours.
set db [ord::get_db]
dict for {flop iterms} $served {
  regsub {x[0-9]+_} [[$flop getMaster] getName] x4_ widest
  set master [$db findMaster $widest]
  if {$master eq "NULL" || ![$flop swapMaster $master]} {
    utl::error FLW 21 "Can't size [$flop getName] to $widest."
  }
}

# Mark what the rows already hold
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc is_free {row_y x1 x2} {
  upvar occupied occupied
  if {![dict exists $occupied $row_y]} { return 1 }
  foreach interval [dict get $occupied $row_y] {
    if {$x1 < [lindex $interval 1] && $x2 > [lindex $interval 0]} { return 0 }
  }
  return 1
}

# Place each flop in the row nearest its pin, next to the macro edge, in bit order
set rows [$block getRows]
set slots {}
set moved_rows 0
set order [lsort -integer -index 0 [lmap flop [dict keys $targets] {list [lindex [dict get $targets $flop] 2] $flop}]]
foreach entry $order {
  set flop [lindex $entry 1]
  lassign [dict get $targets $flop] start direction pin_y
  set width [[$flop getMaster] getWidth]
  set candidates {}
  foreach row $rows {
    set box [$row getBBox]
    if {$start < [$box xMin] - $halo || $start > [$box xMax] + $halo} continue
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
  }
  set placed 0
  set rank 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    if {$direction > 0} {
      set x [expr {$origin + (($start - $origin + $site - 1) / $site) * $site}]
    } else {
      set x [expr {$origin + (($start - $width - $origin) / $site) * $site}]
    }
    while {$x >= [$box xMin] && $x + $width <= [$box xMax]} {
      if {[is_free [$box yMin] $x [expr {$x + $width}]]} {
        $flop setOrient [$row getOrient]
        $flop setLocation $x [$box yMin]
        $flop setPlacementStatus FIRM
        dict lappend occupied [$box yMin] [list $x [expr {$x + $width}]]
        lappend slots [list [$flop getName] $x [$box yMin]]
        set placed 1
        break
      }
      set x [expr {$x + $direction * $site}]
    }
    if {$placed} break
    incr rank
  }
  if {!$placed} {
    utl::error FLW 20 "No slot for [$flop getName]."
  }
  if {$rank > 0} { incr moved_rows }
}

# Write the slot file and the report
set slot_file [open $build_dir/slots.tsv w]
puts $slot_file "instance\tx_um\ty_um"
foreach slot $slots {
  lassign $slot name x y
  puts $slot_file "$name\t[format %.3f [ord::dbu_to_microns $x]]\t[format %.3f [ord::dbu_to_microns $y]]"
}
close $slot_file

set counts {}
dict for {flop iterms} $served {
  set macros [lsort -unique [lmap iterm $iterms {[$iterm getInst] getName}]]
  dict incr counts "[dict get $kind $flop] [join $macros ,]"
}
set report [open $report_dir/slice.txt w]
puts $report "slotted_flops [llength $slots]"
puts $report "flops_off_nearest_row $moved_rows"
dict for {key count} $counts {
  puts $report "column $key $count"
}
close $report
puts "Slice: [llength $slots] column flops placed and fixed, $moved_rows off their nearest row"

write_db $build_dir/2_3_slice.odb
