# Late SRAM clock and weak fabric clock leaf

read_db $::env(TEST_DB)
set block [ord::get_db_block]
set db [ord::get_db]

# Put four delay cells in front of one SRAM's clock pin
set ram [$block findInst u_record_buffer.u_bank1.u_ram]
set clock_pin [$ram findITerm clk]
set previous [$clock_pin getNet]
set box [$clock_pin getBBox]
$clock_pin disconnect
set delay_cell [$db findMaster HB4xp67_ASAP7_75t_L]
for {set index 0} {$index < 4} {incr index} {
  set cell [odb::dbInst_create $block $delay_cell test_clock_delay_$index]
  $cell setLocation [$box xMin] [$box yMin]
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $previous
  set previous [odb::dbNet_create $block test_clock_delay_net_$index]
  [$cell findITerm Y] connect $previous
}
$clock_pin connect $previous
puts "Test: four HB4xp67 delay cells in front of [$ram getName]/clk"

# Weaken the fabric clock buffer with the most loads
set leaf ""
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf*fabric_clk* [$inst getName]]} continue
  set loads [llength [[[$inst findITerm Y] getNet] getITerms]]
  if {$loads > $most} {
    set most $loads
    set leaf $inst
  }
}
$leaf swapMaster [$db findMaster HB1xp67_ASAP7_75t_L]
puts "Test: [$leaf getName] with [expr {$most - 1}] loads swapped for HB1xp67"

write_db $::env(TEST_OUT)
