# Gate-level simulation with Icarus

set timeout_seconds 300
set start_time [clock seconds]
set model_dir build/scan/models

proc fail {message} {
  global verdict_name
  puts "$verdict_name FAIL: $message"
  exit 1
}

proc progress {message} {
  global progress_name start_time
  puts "$progress_name: $message ([expr {[clock seconds] - $start_time}] s)"
  flush stdout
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

proc run_tool {log args} {
  global timeout_seconds
  if {[catch {exec timeout $timeout_seconds {*}$args >& $log}]} {
    puts [exec tail -20 $log]
    fail "[lindex $args 0] failed, see $log"
  }
}

# Write run-time copies of the kit's cell and SRAM models
proc write_models {} {
  global model_dir
  file mkdir $model_dir
  set verilog_dir $::env(FLOW_HOME)/platforms/asap7/verilog

  # Copy the cells once for each threshold flavor
  # The kit ships only the RVT models, and LVT and SLVT cells have the same function.
  set cell_files [lsort [glob -nocomplain $verilog_dir/stdcell/asap7sc7p5t_*_RVT_*.v]]
  if {[llength $cell_files] != 5} { fail "expected 5 RVT model files in $verilog_dir/stdcell" }
  set library "`timescale 1ns/1ps\n"
  set module_count 0
  foreach path $cell_files {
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
      append library [regsub -all -line {^`timescale.*$} $copy {}] "\n"
    }
    incr module_count $modules
  }
  write_file $model_dir/asap7_cells.v $library

  # Copy the SRAM models with a plain write
  # The kit's model ORs the write data into the old word.
  foreach master {fakeram_256x128 fakeram7_256x256} {
    set text [read_file $verilog_dir/$master.v]
    if {[regsub {mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);} $text {mem[addr_in] <= wd_in;} text] != 1} {
      fail "write statement not found in $master.v"
    }
    if {[regsub {\n\s*?// Timing check placeholders.*?endspecify} $text "" text] != 1} {
      fail "timing section of $master.v not recognized"
    }
    write_file $model_dir/$master.v "`timescale 1ns/1ps\n$text"
  }
  progress "$module_count cells in three flavors and two SRAMs modelled in $model_dir"
  return [list $model_dir/asap7_cells.v $model_dir/fakeram_256x128.v $model_dir/fakeram7_256x256.v]
}

# Netlist of a design, written first from a database without its cells that have no signal pins
proc netlist_of {design work_dir} {
  if {![file readable $design]} { fail "cannot read $design" }
  if {[file extension $design] ne ".odb"} { return $design }
  set netlist $work_dir/[file rootname [file tail $design]].v
  set script $work_dir/write_netlist.tcl
  write_file $script [string map [list DATABASE $design NETLIST $netlist] {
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
  run_tool $work_dir/write_netlist.log openroad -no_init -no_splash -exit $script
  progress "netlist $netlist written from $design"
  return $netlist
}

# Range of one pin's net in an instance of a netlist
proc pin_range {text instance pin} {
  set name [string map {\\ ""} $instance]
  set pattern "\\\\[regsub -all {[].$[\\]} $name {\\&}] +\\(\[^;\]*?\\.$pin\\((\[^()\]*)\\)"
  if {![regexp -indices -- $pattern $text -> range]} { fail "no pin $pin of $name in the netlist" }
  return $range
}

# Run a compiled bench, show its progress lines and keep its whole output
proc simulate {image log progress_pattern args} {
  global timeout_seconds
  set output [open $log w]
  set simulation [open "|timeout $timeout_seconds vvp -n $image $args 2>@1" r]
  while {[gets $simulation line] >= 0} {
    puts $output $line
    if {[regexp $progress_pattern $line]} {
      puts $line
      flush stdout
    }
  }
  close $output
  if {[catch {close $simulation}]} { fail "vvp failed or timed out, see $log" }
  progress "simulated, log $log"
}
