# Counter saturation test of release 1.1

set verdict_name "COUNTER SATURATION"
set progress_name "Counter test"
source [file dirname [info script]]/gate_sim.tcl

# Allow for a netlist frame
# One frame of R = 3 takes about 4,200 core cycles, which Icarus needs minutes for on a netlist.
set timeout_seconds 3600

# Read the arguments
# With -wraps, the design is expected to wrap every counter, as release 1.0 does, and the run
# passes only if every saturation check fails and every other check passes.
set expect_wrap 0
if {[lindex $argv 0] eq "-wraps"} {
  set expect_wrap 1
  set argv [lrange $argv 1 end]
}
if {[llength $argv] != 1} {
  puts stderr "usage: tclsh tests/counter_saturation.tcl ?-wraps? RTL_FOLDER|NETLIST|DATABASE"
  exit 2
}
set design [lindex $argv 0]
set bench build/eco/src/tb/counter_saturation_tb.sv
if {![file readable $bench]} { fail "cannot read $bench, which make eco-src writes" }
set work_dir build/eco/counter/[regsub -all {[^A-Za-z0-9]+} [string trim $design /] _]
set model_dir $work_dir/models
file mkdir $work_dir

# Write the counter access for the RTL
# Icarus cannot index the patched register bridge's counter sums by a loop variable, so the RTL
# runs on Verilator, with a model of the kit's clock gate cell and the project's SRAM model.
set rtl [file isdirectory $design]
if {$rtl} {
  set packages [lsort [glob -nocomplain $design/*_pkg.sv]]
  set sources [lsort [glob -nocomplain $design/*.sv]]
  if {[llength $packages] == 0 || [llength $sources] <= [llength $packages]} { fail "no RTL in $design" }
  set sources [concat $packages [lmap path $sources { expr {$path in $packages ? [continue] : $path} }]]
  write_file $work_dir/counter_access.svh [join {
    "// Counter access, RTL"
    "assign pair_event = dut.u_pixel_input.event_pixel_error && dut.u_record_input.event_record_marker_error;"
    ""
    "task force_counters;"
    "  force dut.u_register_bridge.counter = preload;"
    "endtask"
    ""
    "task release_counters;"
    "  release dut.u_register_bridge.counter;"
    "endtask"
  } \n]\n
  progress "RTL of $design, [llength $sources] files"
} else {
  set netlist [netlist_of $design $work_dir]
  set sources [list $netlist]
  set text [read_file $netlist]

  # Find a flop's output net and whether it is inverted
  # A name that is not a plain identifier is escaped, and a reference to it ends in a space.
  proc flop_output {pins} {
    if {![regexp {\.(QN|Q)\(\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\)} $pins -> pin net]} { return {} }
    if {[string index $net 0] eq "\\"} { append net " " }
    return [list $net [expr {$pin eq "QN"}]]
  }
  proc net_value {output expression} {
    lassign $output net inverted
    return [expr {$inverted ? "~$expression" : $expression}]
  }

  # Read the counter flops, which keep their register names
  set outputs [dict create]
  foreach {match index pins} [regexp -all -inline {\\u_register_bridge\.counter\[(\d+)\]\S*\s+\(([^;]*)\);} $text] {
    set output [flop_output $pins]
    if {$output eq ""} { fail "no Q or QN pin on counter flop $index" }
    if {[dict exists $outputs $index]} { fail "two flops for counter bit $index" }
    dict set outputs $index $output
  }
  if {[dict size $outputs] != 192} { fail "found [dict size $outputs] counter flops in $netlist, not 192" }

  # Write the forces, one a bit
  set force_lines {}
  set release_lines {}
  for {set index 0} {$index < 192} {incr index} {
    if {![dict exists $outputs $index]} { fail "no flop for counter bit $index" }
    set output [dict get $outputs $index]
    lappend force_lines "  force dut.[lindex $output 0] = [net_value $output "preload\[$index\]"];"
    lappend release_lines "  release dut.[lindex $output 0];"
  }

  # Probe both error event flops
  set probes {}
  foreach flop {u_pixel_input.event_pixel_error u_record_input.event_record_marker_error} {
    set pattern "\\\\[string map {. \\.} $flop]\\S*\\s+\\((\[^;\]*)\\);"
    if {![regexp $pattern $text -> pins] || [set output [flop_output $pins]] eq ""} { fail "no flop $flop in $netlist" }
    lappend probes "([net_value $output dut.[lindex $output 0]])"
  }

  write_file $work_dir/counter_access.svh [join [concat \
    [list "// Counter access, netlist $netlist" "assign pair_event = [join $probes { && }];" "" "task force_counters;"] \
    $force_lines [list "endtask" "" "task release_counters;"] $release_lines [list "endtask"]] \n]\n
  progress "192 counter flops and two event flops found in $netlist"
}

# Compile and run the test
set log $work_dir/counter_saturation.log
set shown {^(Counter test:|CHECK \S+ .*: FAIL|ERROR)}
if {$rtl} {
  set tb_dir [file dirname $bench]
  set models [lmap name {icg_cell_model macro_access_pkg sram_model fakeram_256x128 fakeram7_256x256} { set path $tb_dir/$name.sv }]
  run_tool $work_dir/compile.log verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module counter_saturation_tb -I$work_dir -Mdir $work_dir/obj -o counter_saturation \
    $bench {*}$models {*}$sources
  progress "compiled with Verilator"
  set output [open $log w]
  set simulation [open "|timeout $timeout_seconds $work_dir/obj/counter_saturation 2>@1" r]
  while {[gets $simulation line] >= 0} {
    puts $output $line
    if {[regexp $shown $line]} { puts $line }
  }
  close $output
  if {[catch {close $simulation}]} { fail "the simulation failed or timed out, see $log" }
  progress "simulated, log $log"
} else {
  set models [write_models]
  run_tool $work_dir/compile.log iverilog -g2012 -s counter_saturation_tb -I $work_dir -o $work_dir/counter_saturation.vvp \
    $bench {*}$models {*}$sources
  progress "compiled with Icarus"
  simulate $work_dir/counter_saturation.vvp $log $shown
}

# Judge the bench's lines
# Only a summary of the checks shows that the bench ran to its end, so that -wraps cannot pass
# on a run that stopped before its saturation checks.
set verdict ""
set complete 0
set kinds [dict create]
foreach line [split [read_file $log] \n] {
  if {[regexp {^CHECK (\S+) .*?: (PASS|FAIL) } $line -> kind result]} {
    dict lappend kinds $kind $result
  } elseif {[regexp {^COUNTER SATURATION (PASS|FAIL)} $line -> verdict]} {
    set complete [regexp {^COUNTER SATURATION (PASS: \d+ checks|FAIL: \d+ of \d+ checks failed)$} $line]
    puts $line
  }
}
if {$verdict eq ""} { fail "the bench gave no verdict, see $log" }
if {!$complete} { fail "the bench stopped before its end, see $log" }
foreach kind {saturate wrap} {
  if {![dict exists $kinds $kind]} { fail "the bench made no $kind check, see $log" }
}
dict for {kind results} $kinds {
  puts "$kind checks: [llength [lsearch -all $results PASS]] passed, [llength [lsearch -all $results FAIL]] failed"
}

if {!$expect_wrap} {
  exit [expr {$verdict ne "PASS"}]
}
set wrong {}
dict for {kind results} $kinds {
  set wanted [expr {$kind eq "saturate" ? "FAIL" : "PASS"}]
  if {[lsearch -exact -not $results $wanted] >= 0} { lappend wrong $kind }
}
if {$wrong eq ""} {
  puts "PASS: on counters that wrap, every saturation check fails and every other check passes"
  exit 0
}
puts "FAIL: on counters that wrap, the [join $wrong {, }] checks did not go as expected"
exit 1
