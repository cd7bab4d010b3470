# Scan shift mode constraints (ps, fF)

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Hold shift at the scan flops' SE pins and leave the scan_en port free. OpenSTA passes no
# clock edge through a clock gate whose SE is held at 1, so a case on the port would leave
# every gated register unclocked. The gates' SE pins see scan_en as a timed input instead, and
# pass the clock as they do on the tester. The netlist before scan insertion has no scan flops
# and gets no case here.
set scan_enables {}
foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
  lappend scan_enables [get_pins [get_full_name $flop]/SE]
}
if {[llength $scan_enables]} { set_case_analysis 1 $scan_enables }

# Hold test_mode as the tester does. No logic reads it, and the reset pins are held released
# by the tester in shift and capture.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical-only, so the macros get 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]

# Fabric side: AHB-Lite and scan chain 8
set fabric_inputs [concat [get_ports h* -filter "direction == input"] [get_ports {scan_in[8]}]]
set fabric_outputs [concat [get_ports h* -filter "direction == output"] [get_ports {scan_out[8]}]]
set_input_delay {*}$fabric -max 3000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 3000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Core side: streams, scan control and chains 0 to 7
set core_inputs [concat \
  [get_ports {pixel_* record_*} -filter "direction == input"] \
  [get_ports {intensity_tready scan_en test_mode}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]]
set core_outputs [concat \
  [get_ports {pixel_tready record_tready}] \
  [get_ports intensity_* -filter "direction == output"] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]]
set_input_delay {*}$core -max 3000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Resets
# The reset pins stay asynchronous in this mode and end at first synchronizer stages, so they
# are bounded as in the functional mode and have no hold check.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$fabric 0 [get_ports fabric_rst_n]
set_max_delay -ignore_clock_latency 960 -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Clock-domain crossings
# The register bridge holds its data through a four-phase handshake, and every control signal
# is resampled by a synchronizer, so a crossing must only arrive within one core period.
set_max_delay -ignore_clock_latency 960 -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay -ignore_clock_latency 960 -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
