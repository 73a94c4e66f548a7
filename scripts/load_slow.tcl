# Loads a database for the clock scripts: the slow corner's Liberty, the
# functional constraints with the scan and test inputs held at 0 (VTX_SCAN_FREE
# off), the tree taken as built and the clocks propagated. Wire RC is left to
# the caller.
set ::vtx_func_sdc [file normalize [file join [file dirname [info script]] .. constraints vtx_func.sdc]]
proc vtx_load_slow {db} {
  define_corners slow
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  read_db $db
  set ::env(VTX_SCAN_FREE) 0
  set ::clock_tree_built 1
  read_sdc $::vtx_func_sdc
  set_propagated_clock [all_clocks]
}
