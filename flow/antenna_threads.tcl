# ============================================================================
# antenna_threads.tcl : antenna repair on one thread
# ============================================================================

# repair_antennas checks the nets in parallel. Two runs of the same global
# route repair on one machine at 11 threads, from identical databases,
# parted in its second round (26 against 27 violations found), and the
# difference carried into every later stage (runs/backend-25-repeat.rst). It
# runs on one thread here, and the rest of the session keeps its count. Used
# in the detailed route and the ECO, where the router follows; the global
# route repair sets one thread for the rest of its session instead.
if {[info commands ::repair_antennas_parallel] eq ""} {
  rename ::repair_antennas ::repair_antennas_parallel
  proc ::repair_antennas {args} {
    set threads [thread_count]
    set_thread_count 1
    set failed [catch {uplevel 1 [list ::repair_antennas_parallel {*}$args]} result options]
    set_thread_count $threads
    return -options $options $result
  }
}
