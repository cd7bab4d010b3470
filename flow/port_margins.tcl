# Port margins from the hand-off views
# Times the block flat from its views, as the top would: the netlist, the SPEF and one mode's
# constraints, with one corner's libraries in a session of its own. It prints the block's worst
# setup and hold slack over every path, ports included, and, for each port bus, the worst setup
# and hold slack of the paths from or to it, as tab-separated lines beginning with "PORTS". It
# is a report and judges nothing, but it stops on a missing file, an unlinked netlist or a port
# bus without a timed path where the constraints give it one; tests/checks/bad_inputs.sh ports
# shows the first and the last.
# Run: VIEW_DIR=build/views VIEW_CORNER=slow|fast VIEW_MODE=func|shift openroad port_margins.tcl
source flow/settings.tcl
source flow/corners.tcl
source $platform_dir/liberty_suppressions.tcl

proc stop {message} {
  puts "PORTS ERROR $message"
  exit 1
}

set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
if {$corner ni {slow fast}} { stop "unknown corner $corner" }
if {$mode ni {func shift}} { stop "unknown mode $mode" }
set netlist $view_dir/$design_name.v
set spef $view_dir/$design_name.spef
set sdc $view_dir/${design_name}_$mode.sdc
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} { stop "no file $file" }
}
if {[info exists ::env(NUM_CORES)]} { set_thread_count $::env(NUM_CORES) }

# Read one corner and the views
read_lef $technology_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach library [concat $slow_liberty $rvt_liberty] {
  read_liberty [expr {$corner eq "fast" ? [fast_view $library] : $library}]
}
foreach library $macro_liberty { read_liberty $library }
read_verilog $netlist
if {[catch {link_design $design_name} message]} { stop "link: $message" }
read_spef $spef
read_sdc $sdc

# Worst slack of the whole block, over every path
proc worst {paths} {
  set slack ""
  foreach path $paths {
    set value [sta::time_sta_ui [$path slack]]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  return $slack
}
proc figure {slack} {
  expr {$slack eq "" ? "-" : [format %.1f $slack]}
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "PORTS\t%s\t%s\tblock\tall\t%.1f\t%.1f" $corner $mode $setup $hold]

# Group the ports by bus, the clocks left out
set buses {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in {core_clk fabric_clk}} { continue }
  set bus [regsub {\[[0-9]+\]$} $name ""]
  set direction [get_property $port direction]
  dict lappend buses "$bus $direction" $port
}

# Worst setup and hold of the paths from each input bus and to each output bus
# A bus without a timed path is an error, except where the constraints time nothing there:
# the held test inputs, and the hold of the resets, which end at synchronizers.
set held [expr {$mode eq "func" ? {scan_en test_mode} : {test_mode}}]
set untimed 0
dict for {key ports} $buses {
  lassign $key bus direction
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set setup [worst [find_timing_paths $side $ports -path_delay max -group_path_count 1 -endpoint_path_count 1]]
  set hold [worst [find_timing_paths $side $ports -path_delay min -group_path_count 1 -endpoint_path_count 1]]
  set expect_hold [expr {$bus ni {core_rst_n fabric_rst_n}}]
  if {$bus ni $held && ($setup eq "" || ($expect_hold && $hold eq ""))} {
    puts "PORTS ERROR no timed path $side $bus"
    incr untimed
  }
  puts [format "PORTS\t%s\t%s\t%s\t%s\t%s\t%s" $corner $mode $bus $direction [figure $setup] [figure $hold]]
}
if {$untimed} { stop "$untimed port buses without a timed path" }
puts "PORTS DONE $corner $mode"
