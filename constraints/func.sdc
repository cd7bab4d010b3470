# Functional mode constraints (ps, fF)

# Clocks
create_clock -name core_clk -period 960 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Hold scan shift and test mode off: this is what makes the mode functional.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# Pixel stream
set pixel_inputs [get_ports pixel_* -filter "direction == input"]
set_input_delay {*}$core -max 430 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs
set_output_delay {*}$core -max 385 [get_ports pixel_tready]
set_output_delay {*}$core -min 0 [get_ports pixel_tready]

# Record stream
set record_inputs [get_ports record_* -filter "direction == input"]
set_input_delay {*}$core -max 500 $record_inputs
set_input_delay {*}$core -min 0 $record_inputs
set_output_delay {*}$core -max 385 [get_ports record_tready]
set_output_delay {*}$core -min 0 [get_ports record_tready]

# Intensity stream
set_input_delay {*}$core -max 430 [get_ports intensity_tready]
set_input_delay {*}$core -min 0 [get_ports intensity_tready]
set intensity_outputs [get_ports intensity_* -filter "direction == output"]
set_output_delay {*}$core -max 385 $intensity_outputs
set_output_delay {*}$core -min 0 $intensity_outputs

# AHB-Lite
set ahb_inputs [get_ports h* -filter "direction == input"]
set ahb_outputs [get_ports h* -filter "direction == output"]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports
# Chains 0 to 7 run on core_clk and chain 8 on fabric_clk. The ports carry nothing in this
# mode, and get 30% of their clock's period so that the flow times the shift paths and the
# scan enable tree, which it leaves free. The scan enable counts from core_clk alone, and
# reaches the fabric chain across the crossing bound.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 288 [concat $core_scan_inputs [get_ports scan_en]]
set_input_delay {*}$core -min 0 [concat $core_scan_inputs [get_ports scan_en]]
set_output_delay {*}$core -max 288 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 750 [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max 750 [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# Resets
# Both reset pins are asynchronous and are resampled on both edges by a synchronizer in their
# own domain, so every path from them ends at a first synchronizer stage, is bounded by one
# core period and has no hold check. The zero input delays keep check_setup from reporting the
# pins and their first stages as unconstrained.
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
