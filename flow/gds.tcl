# GDS stream-out
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)

set gds_files {}
foreach flavor {L SL R} {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
puts "GDS: streaming $build_dir/6_final.def"
exec $::env(PYTHON_EXE) flow/gds.py \
  design=$design_name \
  def=$build_dir/6_final.def \
  out=$build_dir/6_final.gds \
  tech=$platform_dir/KLayout/asap7.lyt \
  lefs=[join [concat [list $technology_lef] $cell_lefs $macro_lefs]] \
  gds=[join $gds_files] \
  black_boxes=[join $macro_masters] >@ stdout 2>@ stderr
