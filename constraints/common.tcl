# ============================================================================
# common.tcl : clocks, ports and crossings of func and bist
# ============================================================================

# ------------------------------------------------------------ clocks
create_clock -name clk  -period 8.0  [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk pclk}]

# ------------------------------------------------------------ on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------ port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports *]

# ------------------------------------------------------------ port budgets
# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock pin before that.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Drive-side streams and requests, south edge
set drive_streams {src_* peer_* spw_* sreq_* rreq_*}
set_input_delay  {*}$outside -max 4.0 [get_ports -filter "direction == input"  $drive_streams]
set_input_delay  {*}$outside -min 0.0 [get_ports -filter "direction == input"  $drive_streams]
set_output_delay {*}$outside -max 4.0 [get_ports -filter "direction == output" $drive_streams]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" $drive_streams]

# Host stream, north edge
set_input_delay  {*}$outside -max 3.2 [get_ports -filter "direction == input"  host_*]
set_input_delay  {*}$outside -min 0.0 [get_ports -filter "direction == input"  host_*]
set_output_delay {*}$outside -max 3.2 [get_ports -filter "direction == output" host_*]
set_output_delay {*}$outside -min 0.0 [get_ports -filter "direction == output" host_*]

# Status, east edge
set_output_delay {*}$outside -max 3.6 [get_ports stat_*]
set_output_delay {*}$outside -min 0.0 [get_ports stat_*]

# Scan chain ports, idle outside shift
set_input_delay  {*}$outside -max 4.0 [get_ports scan_in*]
set_input_delay  {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# APB slave, east edge
set apb_outside [at_mean_arrival pclk]
set_input_delay  {*}$apb_outside -max 9.0 [get_ports -filter "direction == input"  apb_*]
set_input_delay  {*}$apb_outside -min 0.0 [get_ports -filter "direction == input"  apb_*]
set_output_delay {*}$apb_outside -max 9.0 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_outside -min 0.0 [get_ports -filter "direction == output" apb_*]

# ------------------------------------------------------------ asynchronous resets
# Both resets assert asynchronously and are released through two-stage
# synchronizers, so they carry no port budget. The path from each pin to its
# synchronizer is bounded to one core period instead, and removal is not
# checked because the second stage resamples the release.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# ------------------------------------------------------------ APB bridge crossing
# Registers by instance name, with every pattern required to match. An empty
# list would drop the -to or -from and widen the exception to the whole clock.
proc registers_named {patterns} {
  set registers [all_registers -cells]
  set found {}
  foreach pattern $patterns {
    set matched 0
    foreach cell $registers {
      if {[string match $pattern [get_full_name $cell]]} {
        lappend found $cell
        set matched 1
      }
    }
    if {!$matched} {
      error "registers_named: no register matches $pattern"
    }
  }
  return $found
}

# The request level and the APB reset state enter the core half through
# two-stage synchronizers. Each first stage is bounded to one core period
# without clock latency, so the wire leaves most of a cycle for the stage to
# settle. Hold is not checked, since the clocks are unrelated.
set core_sync_first [registers_named {
  u_apb_bridge.u_req_sync.stage_first*
  u_apb_bridge.u_apb_reset_state_sync.stage_first*
}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to $core_sync_first
set_false_path -hold -from [get_clocks pclk] -to $core_sync_first

# The acknowledge level enters the APB half through the same synchronizer.
# The core reset state clears both stages of the APB half's reset
# synchronizer at their reset pins, and the second stage resamples the
# release. Both get the same bound, and no hold or removal check.
set apb_sync_first [registers_named {
  u_apb_bridge.u_ack_sync.stage_first*
  u_apb_bridge.u_core_reset_sync.stage_first*
  u_apb_bridge.u_core_reset_sync.stage_last*
}]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to $apb_sync_first
set_false_path -hold -from [get_clocks clk] -to $apb_sync_first

# The request's direction, address and write data are held from the request
# until the acknowledge, and the core samples them only after the
# synchronized request. Their paths get the same bound, and no hold check.
set request_held [registers_named {
  u_apb_bridge.req_write*
  u_apb_bridge.req_addr*
  u_apb_bridge.req_wdata*
}]
set_max_delay 8.0 -ignore_clock_latency -from $request_held -to [get_clocks clk]
set_false_path -hold -from $request_held -to [get_clocks clk]

# The response is held from the acknowledge until the request falls, and the
# APB half samples it only after the synchronized acknowledge. It gets the
# same bound, and no hold check.
set response_held [registers_named {
  u_apb_bridge.resp_rdata*
  u_apb_bridge.resp_error*
}]
set_max_delay 8.0 -ignore_clock_latency -from $response_held -to [get_clocks pclk]
set_false_path -hold -from $response_held -to [get_clocks pclk]

# ------------------------------------------------------------ BIST signature compare
# macro_fail loads the compare of the signatures only in the compare state,
# which follows eight drain cycles after the last March read. The last read
# reaches its signature four cycles after it is issued, so no signature
# changes in the cycle before the load. The BIST fault bench checks that at
# every load (test-bist-fault), and the check fails with a one-cycle drain
# (test-bist-compare-negative). The path gets two cycles.
set bist_signatures [registers_named {*u_collar.signature*}]
set bist_results    [registers_named {u_mbist.macro_fail*}]
set_multicycle_path -setup 2 -from $bist_signatures -to $bist_results
set_multicycle_path -hold  1 -from $bist_signatures -to $bist_results
