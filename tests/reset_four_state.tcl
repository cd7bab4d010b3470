# Four-state reset check on a netlist

set verdict_name "RESET FOUR-STATE"
set progress_name "Reset check"
source [file dirname [info script]]/gate_sim.tcl

# Read the arguments
# With -break, the output stream's valid flop keeps its power-up value in a copy of the
# netlist, as if its reset had been removed, and the run passes only if the check rejects it.
set break_reset 0
if {[lindex $argv 0] eq "-break"} {
  set break_reset 1
  set argv [lrange $argv 1 end]
}
if {[llength $argv] != 1} {
  puts stderr "usage: tclsh tests/reset_four_state.tcl ?-break? DATABASE_OR_NETLIST"
  exit 2
}
set work_dir build/scan/reset
file mkdir $work_dir
set netlist [netlist_of [lindex $argv 0] $work_dir]

# Feed the valid flop its own state, so that it holds X
# QN is the inverse of the stored bit, so D = ~QN keeps it.
if {$break_reset} {
  set text [read_file $netlist]
  if {![regexp {\\(u_output_stream\.head_valid\$\S*)} $text -> flop]} { fail "no head_valid flop in $netlist" }
  set state_net [string range $text {*}[pin_range $text $flop QN]]
  set text [string replace $text {*}[pin_range $text $flop D] "~$state_net"]
  set netlist $work_dir/head_valid_without_reset.v
  write_file $netlist $text
  progress "D of $flop tied to ~$state_net in $netlist"
}

# Compile and run the check
set models [write_models]
run_tool $work_dir/compile.log iverilog -g2012 -o $work_dir/reset_four_state.vvp tb/reset_four_state_tb.sv {*}$models $netlist
progress "compiled"
set log $work_dir/[expr {$break_reset ? "head_valid_without_reset" : "reset_four_state"}].log
simulate $work_dir/reset_four_state.vvp $log {^(Reset check:|ERROR)}

# Judge the bench's lines
set verdict ""
set valid_errors 0
foreach line [split [read_file $log] \n] {
  if {[regexp {^RESET FOUR-STATE (PASS|FAIL)} $line -> verdict]} { puts $line }
  if {[regexp {^ERROR .*intensity_tvalid} $line]} { incr valid_errors }
}
if {$verdict eq ""} { fail "the bench gave no verdict, see $log" }

if {!$break_reset} {
  exit [expr {$verdict ne "PASS"}]
}
if {$verdict eq "FAIL" && $valid_errors > 0} {
  puts "PASS: the check rejects a netlist whose intensity_tvalid flop has no reset"
  exit 0
}
puts "FAIL: with the valid flop's reset removed the check reported $verdict and $valid_errors intensity_tvalid errors"
exit 1
