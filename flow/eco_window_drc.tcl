# Router design rule check in the window of an ECO
# Reads one database and writes the detailed router's markers inside WINDOW_BOX (DEF units,
# "x1 y1 x2 y2") to WINDOW_REPORT. The ECO stage runs it on release 1.0's final database and on
# the ECO's, and eco_route_def.py markers then stops on any marker that the ECO added between a
# routed net and a held net.
source flow/settings.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(WINDOW_DB)
set box $::env(WINDOW_BOX)
if {[llength $box] != 4} { error "WINDOW_BOX must hold four numbers, not '$box'" }
file delete -force $::env(WINDOW_REPORT)
drt::check_drc -box $box -output_file $::env(WINDOW_REPORT)
if {![file exists $::env(WINDOW_REPORT)]} { error "check_drc wrote no report" }
puts "ECO window: checked $::env(WINDOW_DB) inside ($box)"
