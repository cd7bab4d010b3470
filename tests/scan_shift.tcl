# Scan shift flush on a netlist

set verdict_name "SCAN SHIFT"
set progress_name "Scan shift"
source [file dirname [info script]]/gate_sim.tcl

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
file mkdir $work_dir

# Read the chain table
set lines [split [string trimright [read_file $table_path] \n] \n]
if {[lindex $lines 0] ne "chain\tposition\tinstance\tclock\tinverted"} {
  fail "unexpected header in $table_path: [lindex $lines 0]"
}
set lengths [lrepeat 9 0]
set inverted [lrepeat 9 -1]
set members {}
set line_number 1
foreach line [lrange $lines 1 end] {
  incr line_number
  set fields [split $line \t]
  if {[llength $fields] != 5} { fail "$table_path line $line_number has [llength $fields] fields" }
  lassign $fields chain position instance clock polarity
  if {$chain ni {0 1 2 3 4 5 6 7 8}} { fail "$table_path line $line_number: bad chain '$chain'" }
  if {$position ne [lindex $lengths $chain]} { fail "$table_path line $line_number: chain $chain position $position out of order" }
  if {$polarity ni {0 1}} { fail "$table_path line $line_number: bad polarity '$polarity'" }
  lset lengths $chain [expr {$position + 1}]
  lset inverted $chain $polarity
  dict lappend members $chain $instance
}
if {[lsearch -exact $lengths 0] >= 0} { fail "$table_path leaves chain [lsearch -exact $lengths 0] empty" }
progress "table $table_path: chains of [join $lengths { }] flops"

set netlist [netlist_of $design $work_dir]

# Exchange the SI nets of chain 3's flops at positions 100 and 101
# The later connection is replaced first, so that the earlier one's place stays valid.
if {$break_chain} {
  set text [read_file $netlist]
  set first_range [pin_range $text [lindex [dict get $members 3] 100] SI]
  set second_range [pin_range $text [lindex [dict get $members 3] 101] SI]
  set first_net [string range $text {*}$first_range]
  set second_net [string range $text {*}$second_range]
  set edits [list [list $first_range $second_net] [list $second_range $first_net]]
  foreach edit [lsort -integer -decreasing -index {0 0} $edits] {
    lassign $edit range net
    set text [string replace $text {*}$range $net]
  }
  set netlist $work_dir/broken_chain3.v
  write_file $netlist $text
  progress "SI nets $first_net and $second_net exchanged in chain 3, written to $netlist"
}

# Compile and run the flush
set models [write_models]
run_tool $work_dir/compile.log iverilog -g2012 -o $work_dir/scan_shift.vvp tb/scan_shift_tb.sv {*}$models $netlist
progress "compiled"
set plusargs {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend plusargs +length$chain=[lindex $lengths $chain] +inverted$chain=[lindex $inverted $chain]
}
set log $work_dir/[expr {$break_chain ? "broken_chain3" : "scan_shift"}].log
simulate $work_dir/scan_shift.vvp $log {^Scan shift:} {*}$plusargs

# Judge the bench's lines
set results {}
set verdict ""
foreach line [split [read_file $log] \n] {
  if {[regexp {^chain (\d) (PASS|FAIL)} $line -> chain result]} {
    dict set results $chain $result
    puts $line
  } elseif {[regexp {^SCAN SHIFT (PASS|FAIL)} $line -> verdict]} {
    puts $line
  }
}
if {$verdict eq "" || [dict size $results] != 9} { fail "the bench gave no verdict for every chain, see $log" }

if {!$break_chain} {
  exit [expr {$verdict ne "PASS"}]
}
set failed [lsort -integer [dict keys [dict filter $results value FAIL]]]
if {$verdict eq "FAIL" && $failed eq "3"} {
  puts "PASS: the flush rejects chain 3 with two SI connections exchanged, and passes the other chains"
  exit 0
}
puts "FAIL: with chain 3 broken the flush reported $verdict, failing chains '$failed'"
exit 1
