# Clock insertion delay, skew and clock-path slew
set insertion_limit_ps 350.0
set skew_limit_ps 80.0
set judged_clock core_clk
set corners {slow fast}

proc fail {figure} {
  puts "CHECK clock FAIL: $figure"
  exit 1
}

# Check the inputs
if {![info exists ::env(CHECK_DB)] || $::env(CHECK_DB) eq ""} { fail "CHECK_DB is not set" }
set database $::env(CHECK_DB)
set sdc_file constraints/func.sdc
if {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne ""} { set sdc_file $::env(CHECK_SDC) }
set mode func
if {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne ""} { set mode $::env(CHECK_MODE) }
set spef_file ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} { set spef_file $::env(CHECK_SPEF) }
foreach file [list $database $sdc_file $spef_file] {
  if {$file ne "" && ![file readable $file]} { fail "no file $file" }
}

# Run each corner in an openroad session of its own
# Several corners in one session mix their clock arrivals in the pin queries, so this
# script starts itself once a corner and keeps only the verdicts here.
if {![info exists ::env(CHECK_CORNER)]} {
  set verdicts {}
  foreach corner $corners {
    set ::env(CHECK_CORNER) $corner
    puts "Clock: corner $corner, session started"
    set session [open "|openroad -exit -no_init -threads 4 [info script] 2>@1" r]
    set verdict ""
    while {[gets $session line] >= 0} {
      puts "\[$corner\] $line"
      if {[string match "CHECK clock *" $line]} { set verdict $line }
    }
    if {[catch {close $session}] && $verdict eq ""} {
      set verdict "CHECK clock FAIL: the $corner session stopped without a verdict"
    }
    if {$verdict eq ""} { set verdict "CHECK clock FAIL: the $corner session gave no verdict" }
    dict set verdicts $corner $verdict
  }
  set failures {}
  dict for {corner verdict} $verdicts {
    if {$verdict ne "CHECK clock PASS"} {
      lappend failures "$corner: [string range $verdict [string length "CHECK clock FAIL: "] end]"
    }
  }
  if {[llength $failures]} { fail [join $failures "; "] }
  puts "CHECK clock PASS"
  exit 0
}

set corner $::env(CHECK_CORNER)
if {$corner ni $corners} { fail "unknown corner $corner" }
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl

read_db $database
set block [ord::get_db_block]
puts "Clock: database $database, $mode mode from $sdc_file, $corner corner"

# Read the corner's Liberty
# The SRAM views are typical-only, so both corners read the same ones.
set libraries [concat $slow_liberty $rvt_liberty]
if {$corner eq "fast"} {
  set libraries [lmap library $libraries {
    set matches [glob -nocomplain [regsub {_SS_nldm_[0-9]+\.lib(\.gz)?$} $library {_FF_nldm_*}]]
    if {[llength $matches] != 1} { fail "no single fast view for $library" }
    lindex $matches 0
  }]
}
foreach library [concat $libraries $macro_liberty] {
  read_liberty $library
}

# Check that every cell has a timing model
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  dict set masters [$master getName] 1
}
foreach name [dict keys $masters] {
  if {[sta::find_liberty_cell $name] eq "NULL"} { fail "no Liberty model for $name at the $corner corner" }
}
puts "Clock: [dict size $masters] masters, each with a $corner Liberty model"

# Read the constraints with propagated clocks
set ::clock_tree_built 1
read_sdc $sdc_file

# Annotate parasitics
set unannotated {}
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "Clock: parasitics from $spef_file"

  # List the drivers that the SPEF leaves bare
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  foreach line [split [utl::redirectStringEnd] \n] {
    if {[regexp {^ (\S+)$} $line -> driver]} { dict set unannotated $driver 1 }
  }
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "Clock: parasitics estimated from placement"
}

# Find the clock-path transition limits
# OpenSTA keeps them without a query, so the constraints are written back out and the limits
# read from there.
set written [file tempfile written_sdc]
close $written
write_sdc $written_sdc
set slew_limits {}
set stream [open $written_sdc r]
while {[gets $stream line] >= 0} {
  if {![regexp {^set_max_transition ((?:-\S+ )*)([0-9.eE+-]+) \[get_clocks \{(.*)\}\]$} $line -> flags value clocks]} continue
  if {[string match *-data_path* $flags] && ![string match *-clock_path* $flags]} continue
  foreach clock $clocks {
    if {![dict exists $slew_limits $clock] || $value < [dict get $slew_limits $clock]} {
      dict set slew_limits $clock $value
    }
  }
}
close $stream
file delete $written_sdc
dict for {clock value} $slew_limits {
  puts "Clock: clock-path transition limit [format %g $value] ps on $clock"
}

set failures {}
set judged 0
proc judge {name passed figure} {
  global failures judged
  incr judged
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    lappend failures "$name $figure"
  }
}

if {[get_clocks -quiet $judged_clock] eq ""} {
  fail "the constraints define no clock $judged_clock"
}

set clocked_registers {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]

  # Trace the tree from the clock's source through buffers, inverters and gates
  # The trace stops at register and SRAM clock pins. Clock gates hold a latch, so they are
  # told apart by their Liberty class and traced through.
  set nets {}
  set bare {}
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL"} {
      lappend nets [get_nets [[$port getNet] getName]]
    } else {
      lappend nets [get_nets -of_objects $source]
    }
    if {[dict exists $unannotated [get_full_name $source]]} { lappend bare [get_full_name $source] }
  }
  set tree_pins {}
  set tree_cells {}
  set sinks {}
  set traced {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $traced [get_full_name $net]]} continue
    dict set traced [get_full_name $net] 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend tree_pins $pin
      set cell [get_cells -of_objects $pin]
      if {[get_property $pin is_register_clock] && ![get_property $cell is_clock_gate]} {
        lappend sinks $pin
        continue
      }
      dict set tree_cells [get_full_name $cell] 1
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend tree_pins $output
        # Dummy loads that the tree builder adds have open outputs
        set next [get_nets -quiet -of_objects $output]
        if {$next ne "" && $next ne "NULL"} {
          lappend nets $next
          if {[dict exists $unannotated [get_full_name $output]]} { lappend bare [get_full_name $output] }
        }
      }
    }
  }
  if {[llength $sinks] == 0} { fail "the trace of $clock_name reaches no register" }
  if {[llength $bare]} {
    foreach driver [lrange $bare 0 4] { puts "UNANNOTATED $driver" }
    fail "[llength $bare] nets of the $clock_name tree have no parasitics in $spef_file"
  }
  puts [format "Clock %s: tree of %d cells and %d pins, %d register and SRAM clock pins" \
    $clock_name [dict size $tree_cells] [llength $tree_pins] [llength $sinks]]

  # Check that the trace reached every register the timer clocks
  set reached {}
  foreach pin $sinks { dict set reached [get_full_name $pin] 1 }
  set missed 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
    if {![dict exists $reached [get_full_name $pin]]} {
      puts "MISSED [get_full_name $pin]"
      incr missed
    }
  }
  if {$missed} { fail "the trace of $clock_name misses $missed clock pins that the timer clocks" }

  # Measure the latency at each sink
  # The latency is the late arrival of the rising edge, with the constraints' derates.
  set latencies {}
  set unclocked {}
  set memories {}
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    lappend latencies [list [get_full_name $pin] $arrival]
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      lappend memories [list [get_full_name $pin] $arrival]
    } else {
      dict set clocked_registers [get_full_name $cell] 1
    }
  }
  if {[llength $unclocked]} {
    foreach name [lrange $unclocked 0 4] { puts "UNCLOCKED $name" }
    fail "[llength $unclocked] clock pins of $clock_name get no clock edge in the $mode mode at the $corner corner"
  }
  if {[llength $latencies]} {
    set latencies [lsort -real -index 1 $latencies]
    lassign [lindex $latencies 0] earliest_pin earliest
    lassign [lindex $latencies end] latest_pin latest
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 1}]] / [llength $latencies]}]
    set skew [expr {$latest - $earliest}]
    puts [format "Clock %s: latency max %.1f ps at %s" $clock_name $latest $latest_pin]
    puts [format "Clock %s: latency min %.1f ps at %s" $clock_name $earliest $earliest_pin]
    puts [format "Clock %s: latency mean %.1f ps, skew %.1f ps over %d pins" $clock_name $mean $skew [llength $latencies]]
    foreach entry [lrange $latencies end-4 end] {
      puts [format "LATE  %s %.1f" {*}$entry]
    }
    foreach entry [lrange $latencies 0 4] {
      puts [format "EARLY %s %.1f" {*}$entry]
    }
    foreach entry [lsort -index 0 $memories] {
      puts [format "SRAM  %s %.1f" {*}$entry]
    }
  }

  # Judge the core clock
  if {$clock_name eq $judged_clock} {
    judge "insertion $clock_name" [expr {$latest <= $insertion_limit_ps}] \
      [format "%.1f ps, at most %.0f ps" $latest $insertion_limit_ps]
    judge "skew $clock_name" [expr {$skew <= $skew_limit_ps}] \
      [format "%.1f ps, at most %.0f ps" $skew $skew_limit_ps]
  }

  # Read the slew at every pin of the tree
  set slews {}
  foreach pin $tree_pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e6} {
      fail "no slew at [get_full_name $pin] at the $corner corner"
    }
    lappend slews [list [get_full_name $pin] $slew]
  }
  set slews [lsort -real -index 1 $slews]
  lassign [lindex $slews end] worst_pin worst_slew
  puts [format "Clock %s: slew max %.1f ps at %s" $clock_name $worst_slew $worst_pin]
  if {[dict exists $slew_limits $clock_name]} {
    set limit [dict get $slew_limits $clock_name]
    set over {}
    foreach entry $slews {
      if {[lindex $entry 1] > $limit} { lappend over $entry }
    }
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
      puts [format "SLEW  %s %.1f" {*}$entry]
    }
    judge "slew $clock_name" [expr {[llength $over] == 0}] \
      [format "%.1f ps at worst, %d pins over %g ps" $worst_slew [llength $over] $limit]
  } else {
    puts "Clock $clock_name: the constraints set no clock-path transition limit, so slew is not judged"
  }
}

# Count the registers that get a clock edge
# Every flop of the netlist, on a chain or off it, must be clocked in each mode.
set registers 0
foreach cell [all_registers -cells] {
  if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
  incr registers
}
judge "registers clocked" [expr {[dict size $clocked_registers] == $registers}] \
  [format "%d of %d registers in the %s mode" [dict size $clocked_registers] $registers $mode]

puts "Clock: $judged figures judged in the $mode mode at the $corner corner"
if {[llength $failures]} { fail [join $failures "; "] }
puts "CHECK clock PASS"
exit 0
