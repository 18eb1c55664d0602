# ============================================================================
# global_place.tcl : restitch scan and free the test trees
# ============================================================================

source [file join [file dirname [info script]] scan_restitch.tcl]

set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if {[regexp {^(test_se|test_mode)_tree_} [$inst getName]]} {
    $inst setDoNotTouch 0
    [[$inst findITerm X] getNet] setDoNotTouch 0
    incr freed
  }
}
utl::info FLW 951 "global_place: $freed test tree buffers freed for repair"
