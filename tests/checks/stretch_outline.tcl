# Stretched outline with too many SLVT cells

read_db $::env(TEST_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Widen the die and the core by 30 um to the east
set shift [ord::microns_to_dbu 30.0]
set die [$block getDieArea]
set core [$block getCoreArea]
$block setDieArea [odb::Rect x [$die xMin] [$die yMin] [expr {[$die xMax] + $shift}] [$die yMax]]
$block setCoreArea [odb::Rect x [$core xMin] [$core yMin] [expr {[$core xMax] + $shift}] [$core yMax]]
puts "Test: die and core 30 um wider"

# Swap LVT cells for their SLVT twins until 30% of the cells are SLVT
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lappend cells $inst
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set wanted [expr {int(0.30 * [llength $cells])}]
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![string match *_L $name]} continue
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
puts "Test: $slvt of [llength $cells] cells SLVT"

write_db $::env(TEST_OUT)
