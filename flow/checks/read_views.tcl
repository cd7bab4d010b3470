# Hand-off views read back
source flow/settings.tcl

# Read the abstract over the kit's technology
read_lef $technology_lef
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} { utl::error FLW 90 "$::env(VIEW_LEF) defines no $design_name." }
puts [format "Views: abstract %s read, %.3f x %.3f um, %d pins" [$master getName] \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  [llength [$master getMTerms]]]

# Read each timing model
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
  set cells [get_lib_cells -quiet */$design_name]
  if {[llength $cells] == 0} { utl::error FLW 91 "$library defines no $design_name." }
  puts "Views: model $library read"
}
puts "CHECK views read PASS"
