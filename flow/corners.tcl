# Corner libraries

# Find the fast view of a slow library
proc fast_view {library} {
  set matches [glob -nocomplain [regsub {_SS_nldm_[0-9]+\.lib(\.gz)?$} $library {_FF_nldm_*}]]
  if {[llength $matches] != 1} { utl::error FLW 62 "No single fast view for $library." }
  lindex $matches 0
}

# Read the slow and fast corners
# The SRAM views are typical-only, so both corners read the same ones and the constraints
# derate them.
proc read_corners {} {
  define_corners slow fast
  foreach library [concat $::slow_liberty $::rvt_liberty] {
    read_liberty -corner slow $library
    read_liberty -corner fast [fast_view $library]
  }
  foreach library $::macro_liberty {
    read_liberty -corner slow $library
    read_liberty -corner fast $library
  }
}
