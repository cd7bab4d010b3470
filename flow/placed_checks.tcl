# Macro and supply checks
set block [ord::get_db_block]

# Check the macros
set core [$block getCoreArea]
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 32 "Macro [$macro getName] lies outside the core."
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    utl::error FLW 33 "Macro [$macro getName] is not fixed."
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 34 "Macros [$macro getName] and [$other getName] overlap."
    }
  }
}

# Check the supply pins
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 35 "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected."
    }
  }
}
