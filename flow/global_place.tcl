# Global placement
source flow/settings.tcl
source $platform_dir/liberty_suppressions.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
set_thread_count $::env(NUM_CORES)

read_db $build_dir/2_3_slice.odb
foreach lib [concat $slow_liberty $rvt_liberty $macro_liberty] { read_liberty $lib }
set block [ord::get_db_block]

# Read the constraints and stop on any object they miss
utl::redirectStringBegin
read_sdc constraints/func.sdc
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp {WARNING STA-} $messages]} {
  utl::error FLW 30 "The functional constraints name objects that the netlist lacks."
}

# Leave the scan enable free, so that repair sees the scan enable tree and shift paths
unset_case_analysis [get_ports scan_en]

# Stop on an unconstrained endpoint
if {![check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks]} {
  utl::error FLW 31 "The functional constraints leave endpoints unconstrained."
}

# Set wire parasitics, layers and the cells repair may use
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $kit_dont_use

# Give each tie its own cell and buffer the ports
repair_tie_fanout -separation 0.5 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0.5 [lindex $tie_high 0]/[lindex $tie_high 1]
buffer_ports

# Place globally around the fixed columns
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1

# Connect the new cells' supplies, then check the macros and the supplies
global_connect
source flow/placed_checks.tcl

write_db $build_dir/3_gpl.odb

# Check the grid's reach on a legalized copy
# The power grid check needs every cell on a row, so the cells are legalized here and the
# result is not written. Repair in the placement stage starts from the global placement.
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
