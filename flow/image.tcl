# Layout picture
set build_dir $::env(BUILD_DIR)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "3_place"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# Show cells and macros without the power grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Mark the register columns
set slots [open $build_dir/slots.tsv]
gets $slots
while {[gets $slots line] >= 0} {
  set inst [$block findInst [lindex [split $line "\t"] 0]]
  if {$inst ne "NULL"} { gui::highlight_inst [$inst getName] 0 }
}
close $slots

set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] \
  -width 1600 $build_dir/$stage.png
