# ============================================================================
# eco_constraints.tcl : constraints read again on a timed database
# ============================================================================

# set_load and set_driving_cell crash this OpenROAD once the timing graph
# exists (a segfault in delaysInvalidFromFanin). The first read of the same
# file has set both already, so they are skipped on the second.
proc eco_source_constraints {path} {
  rename ::set_load ::eco_set_load
  rename ::set_driving_cell ::eco_set_driving_cell
  proc ::set_load {args} {}
  proc ::set_driving_cell {args} {}
  catch {uplevel #0 [list source $path]} result options
  rename ::set_load {}
  rename ::set_driving_cell {}
  rename ::eco_set_load ::set_load
  rename ::eco_set_driving_cell ::set_driving_cell
  return -options $options $result
}
