# ECO route written into the start database
source flow/settings.tcl
set build_dir $::env(BUILD_DIR)
set_thread_count $::env(NUM_CORES)

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Read the routed nets
# The routed DEF holds every net, but only the listed ones take their wires from it. Held nets
# keep the wires of the start database, because a database read from DEF stores each via as a
# path of its own and its extraction no longer matches the base flow's.
set listed [dict create]
set stream [open $::env(ECO_NETS) r]
while {[gets $stream line] >= 0} {
  set name [string trim $line]
  if {$name ne ""} { dict set listed $name 1 }
}
close $stream
set stream [open $::env(ECO_OUTPUT) r]
set text [read $stream]
close $stream
set section [string range $text [string first "\nNETS " $text] [string first "\nEND NETS" $text]]

# Encode each listed net's wiring
# The router writes paths of points and tech vias, with RECT patches, and nothing else.
set encoded 0
foreach entry [lrange [split [string map {"\n    - " "\x01"} $section] "\x01"] 1 end] {
  set tokens [regexp -all -inline {\S+} [string map {"(" " ( " ")" " ) " ";" " ; "} $entry]]
  set name [lindex $tokens 0]
  if {![dict exists $listed $name]} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 72 "No net $name in the start database" }
  set position [lsearch -exact $tokens ROUTED]
  if {$position < 0} { utl::error FLW 73 "Net $name has no wiring in $::env(ECO_OUTPUT)" }
  set old [$net getWire]
  if {$old ne "NULL"} { odb::dbWire_destroy $old }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set index [expr {$position + 1}]
  set new_path 1
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    if {$token eq ";" || $token eq "+"} break
    if {$token eq "NEW"} {
      set new_path 1
      incr index
    } elseif {$new_path} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} { utl::error FLW 74 "Unknown layer $token on $name" }
      $encoder newPath $layer ROUTED
      set new_path 0
      incr index
    } elseif {$token eq "("} {
      set close [lsearch -exact -start $index $tokens ")"]
      lassign [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]] point_x point_y extension
      if {$point_x eq "*"} { set point_x $last_x }
      if {$point_y eq "*"} { set point_y $last_y }
      if {$extension eq ""} {
        $encoder addPoint $point_x $point_y
      } else {
        $encoder addPoint $point_x $point_y $extension
      }
      set last_x $point_x
      set last_y $point_y
      set index [expr {$close + 1}]
    } elseif {$token eq "RECT"} {
      $encoder addRect {*}[lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
      set index [expr {$index + 7}]
    } else {
      set via [$tech findVia $token]
      if {$via eq "NULL"} { utl::error FLW 75 "Unknown via $token on $name" }
      $encoder addTechVia $via
      incr index
    }
  }
  $encoder end
  incr encoded
}
puts "ECO route native: $encoded of [dict size $listed] listed nets written into the start database"
if {$encoded != [dict size $listed]} { utl::error FLW 76 "Listed nets missing from $::env(ECO_OUTPUT)" }

# Compare every signal net with the checked route
# The database written here must give exactly the DEF that the route check read.
set work_dir [file rootname $::env(ECO_OUTPUT)].work
write_def $work_dir/native.def
set python python3
if {[info exists ::env(PYTHON_EXE)]} { set python $::env(PYTHON_EXE) }
puts [exec $python flow/def_nets_equal.py $work_dir/native.def $work_dir/read_back.def]
write_db $::env(ECO_DB)
