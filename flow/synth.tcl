# Synthesis
yosys -import
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Read cells and macros as black boxes
read_liberty -overwrite -setattr liberty_cell -lib {*}$slow_liberty {*}$rvt_liberty {*}$macro_liberty

# Read the RTL, package first
set sources [list $rtl_package]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne $rtl_package} { lappend sources $file }
}
read_slang --top $design_name --keep-hierarchy --ignore-assertions {*}$sources
hierarchy -check -top $design_name

# Map generic logic without ABC and without the kit's adder cells, multipliers Booth-encoded
# The synchronizers stay separate modules until their flops are named, so that every stage
# carries its instance path and stays recognisable to scan insertion.
setattr -mod -set keep_hierarchy 1 {*synchronizer$*}
synth -top $design_name -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Name each flop after the register it holds
splitnets
yosys rename -wire {t:*DFF*}
setattr -mod -unset keep_hierarchy {*synchronizer$*}
flatten
opt -purge

# Map flops to the LVT cells that have scan twins
set dont_use_args {}
foreach cell $synth_dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt

# Map logic for delay
set liberty_args {}
foreach lib $slow_liberty { lappend liberty_args -liberty $lib }
set constraint_file $build_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 4.0"
close $channel
abc -script $abc_script {*}$liberty_args {*}$dont_use_args -constr $constraint_file

# Clean up and tie constants
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$pass_buffer
check -assert -mapped

# Report and write the netlist
foreach lib [concat $rvt_liberty $macro_liberty] { lappend liberty_args -liberty $lib }
tee -o $report_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -noattr -nohex -nodec $build_dir/1_synth.v
