# Gate-level simulation models

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh tests/gate_models.tcl OUTPUT_DIR"
  exit 2
}
set output_dir [lindex $argv 0]
file mkdir $output_dir
set verilog_dir $::env(FLOW_HOME)/platforms/asap7/verilog

proc fail {message} {
  puts "FAIL gate models: $message"
  exit 1
}

proc read_file {path} {
  if {![file readable $path]} { fail "cannot read $path" }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# Copy the cells once for each threshold flavor
# The kit ships only the RVT models, and LVT and SLVT cells have the same function.
set cell_files [glob -nocomplain $verilog_dir/stdcell/asap7sc7p5t_*_RVT_*.v]
if {[llength $cell_files] != 5} { fail "expected 5 RVT model files in $verilog_dir/stdcell" }
set library "`timescale 1ns/1ps\n"
set module_count 0
foreach path [lsort $cell_files] {
  set text [read_file $path]

  # Delay every flop and latch output by 20 ps
  # The clock buffers and gates have no delay, so without it a flop behind a gate can take
  # the new value of a flop on the ungated clock in the same time step.
  set delayed [regsub -all -line {^(\s*)buf \((QN?), (int_fwire_IQN?)\);} $text {\1buf #0.02 (\2, \3);} text]
  if {[string match *SEQ* $path] && $delayed < 20} { fail "only $delayed flop outputs found in $path" }

  # Drop the timing sections and connect the timing checks' delayed inputs
  # Icarus rejects some of the kit's edge-sensitive paths, and the delayed copies of the
  # inputs are driven only by the timing checks.
  set modules [regexp -all -line {^module } $text]
  set removed [regsub -all {\n\s*?// Timing.*?endspecify} $text "" text]
  regsub -all {\mdelayed_(\w+)} $text {\1} text
  if {$removed != $modules} { fail "timing sections of $path not recognized" }

  foreach flavor {R L SL} {
    set copy [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavor]
    set copy [regsub -all -line {^`timescale.*$} $copy {}]
    append library $copy "\n"
  }
  incr module_count $modules
}
write_file $output_dir/asap7_cells.v $library
puts "Gate models: $module_count cells in 3 flavors in $output_dir/asap7_cells.v"

# Copy the SRAM models with a plain write
# The kit's model ORs the write data into the old word.
foreach master {fakeram_256x128 fakeram7_256x256} {
  set text [read_file $verilog_dir/$master.v]
  set fixed [regsub {mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);} $text {mem[addr_in] <= wd_in;} text]
  if {$fixed != 1} { fail "write statement not found in $master.v" }
  if {[regsub {\n\s*?// Timing check placeholders.*?endspecify} $text "" text] != 1} {
    fail "timing section of $master.v not recognized"
  }
  write_file $output_dir/$master.v "`timescale 1ns/1ps\n$text"
  puts "Gate models: $master with a plain write in $output_dir/$master.v"
}
