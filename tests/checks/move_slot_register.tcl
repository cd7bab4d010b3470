# Slice register off its slot

# Take the first two registers of the slot file
set stream [open $::env(TEST_SLOTS) r]
gets $stream header
gets $stream first
gets $stream second
close $stream
set moved [lindex [split $first \t] 0]
set removed [lindex [split $second \t] 0]

read_db $::env(TEST_DB)
set block [ord::get_db_block]

# Move the first one 3 um east
set inst [$block findInst $moved]
set box [$inst getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$box xMin] + [ord::microns_to_dbu 3.0]}] [$box yMin]
puts "Test: moved $moved 3 um east"

# Delete the second one
odb::dbInst_destroy [$block findInst $removed]
puts "Test: deleted $removed"

write_db $::env(TEST_OUT)
