# Scan shift flush on a netlist

# Read the arguments
# With -break, two SI connections of chain 3 are exchanged in a copy of the netlist, and the
# run passes only if the flush rejects that chain and no other.
set break_chain 0
if {[lindex $argv 0] eq "-break"} {
  set break_chain 1
  set argv [lrange $argv 1 end]
}
if {[llength $argv] != 2} {
  puts stderr "usage: tclsh tests/scan_shift.tcl ?-break? DATABASE_OR_NETLIST CHAIN_TABLE"
  exit 2
}
lassign $argv design table_path
set work_dir build/scan/shift
set model_dir build/scan/models
set timeout_seconds 300
file mkdir $work_dir
set start [clock seconds]

proc fail {message} {
  puts "SCAN SHIFT FAIL: $message"
  exit 1
}

proc progress {message} {
  global start
  puts "Scan shift: $message ([expr {[clock seconds] - $start}] s)"
  flush stdout
}

proc run {log args} {
  global timeout_seconds
  if {[catch {exec timeout $timeout_seconds {*}$args >& $log} message]} {
    puts [exec tail -20 $log]
    fail "[lindex $args 0] failed, see $log"
  }
}

foreach path [list $design $table_path] {
  if {![file readable $path]} { fail "cannot read $path" }
}

# Read the chain table
set channel [open $table_path r]
set header [gets $channel]
if {$header ne "chain\tposition\tinstance\tclock\tinverted"} { fail "unexpected header in $table_path: $header" }
set lengths [lrepeat 9 0]
set inverted [lrepeat 9 -1]
set members {}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 5} { fail "$table_path line $line_number has [llength $fields] fields" }
  lassign $fields chain position instance clock polarity
  if {![string is integer -strict $chain] || $chain < 0 || $chain > 8} { fail "$table_path line $line_number: bad chain '$chain'" }
  if {$position ne [lindex $lengths $chain]} { fail "$table_path line $line_number: chain $chain position $position out of order" }
  if {$polarity ni {0 1}} { fail "$table_path line $line_number: bad polarity '$polarity'" }
  lset lengths $chain [expr {$position + 1}]
  lset inverted $chain $polarity
  dict lappend members $chain $instance
}
close $channel
if {[lsearch -exact $lengths 0] >= 0} { fail "$table_path leaves chain [lsearch -exact $lengths 0] empty" }
progress "table $table_path: chains of [join $lengths { }] flops"

# Write the netlist from a database, leaving out cells without signal pins
if {[file extension $design] eq ".odb"} {
  set netlist $work_dir/[file rootname [file tail $design]].v
  set script $work_dir/write_netlist.tcl
  set channel [open $script w]
  puts $channel [string map [list DATABASE $design NETLIST $netlist] {
    read_db DATABASE
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        set signal_pins [lmap mterm [$master getMTerms] {
          expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
        }]
        if {[llength $signal_pins] == 0} { lappend physical [$master getName] }
      }
    }
    write_verilog -remove_cells $physical NETLIST
  }]
  close $channel
  run $work_dir/write_netlist.log openroad -no_init -no_splash -exit $script
  progress "netlist $netlist written from $design"
} else {
  set netlist $design
}

# Exchange the SI nets of chain 3's flops at positions 100 and 101
if {$break_chain} {
  set channel [open $netlist r]
  set text [read $channel]
  close $channel
  set ranges {}
  foreach position {100 101} {
    set name [string map {\\ ""} [lindex [dict get $members 3] $position]]
    set pattern "\\\\[regsub -all {[].$[\\]} $name {\\&}] +\\(\[^;\]*?\\.SI\\((\[^()\]*)\\)"
    if {![regexp -indices -- $pattern $text -> si_range]} { fail "instance $name not found in $netlist" }
    lappend ranges $si_range
  }
  lassign $ranges first_range second_range
  set first_net [string range $text {*}$first_range]
  set second_net [string range $text {*}$second_range]

  # Replace the later connection first, so that the earlier one's place stays valid
  set edits [list [list $first_range $second_net] [list $second_range $first_net]]
  foreach edit [lsort -integer -decreasing -index {0 0} $edits] {
    lassign $edit range net
    set text [string replace $text {*}$range $net]
  }
  set netlist $work_dir/broken_chain3.v
  set channel [open $netlist w]
  puts -nonewline $channel $text
  close $channel
  progress "SI nets $first_net and $second_net exchanged in chain 3, written to $netlist"
}

# Prepare the cell and SRAM models
run $work_dir/gate_models.log tclsh tests/gate_models.tcl $model_dir
progress "cell and SRAM models in $model_dir"

# Compile and run the flush
run $work_dir/compile.log iverilog -g2012 -o $work_dir/scan_shift.vvp tb/scan_shift_tb.sv \
  $model_dir/asap7_cells.v $model_dir/fakeram_256x128.v $model_dir/fakeram7_256x256.v $netlist
progress "compiled"
set plusargs {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend plusargs +length$chain=[lindex $lengths $chain] +inverted$chain=[lindex $inverted $chain]
}
set log $work_dir/[expr {$break_chain ? "broken_chain3" : "scan_shift"}].log

# Show the bench's progress while keeping its whole output
set output [open $log w]
set simulation [open "|timeout $timeout_seconds vvp -n $work_dir/scan_shift.vvp $plusargs 2>@1" r]
while {[gets $simulation line] >= 0} {
  puts $output $line
  if {[string match "Scan shift:*" $line]} { puts $line }
}
close $output
if {[catch {close $simulation} message]} { fail "vvp failed, see $log" }
progress "simulated, log $log"

# Judge the bench's lines
set channel [open $log r]
set results {}
set verdict ""
while {[gets $channel line] >= 0} {
  if {[regexp {^chain (\d) (PASS|FAIL)} $line -> chain result]} {
    dict set results $chain $result
    puts $line
  } elseif {[regexp {^SCAN SHIFT (PASS|FAIL)} $line -> verdict]} {
    puts $line
  }
}
close $channel
if {$verdict eq "" || [dict size $results] != 9} { fail "the bench gave no verdict for every chain, see $log" }

if {!$break_chain} {
  if {$verdict ne "PASS"} { exit 1 }
  exit 0
}
set failed [lsort -integer [dict keys [dict filter $results value FAIL]]]
if {$verdict eq "FAIL" && $failed eq "3"} {
  puts "PASS: the flush rejects chain 3 with two SI connections exchanged, and passes the other chains"
  exit 0
}
puts "FAIL: with chain 3 broken the flush reported $verdict, failing chains '$failed'"
exit 1
