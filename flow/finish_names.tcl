# ============================================================================
# finish_names.tcl : no net named like a cell
# ============================================================================

# The SRAM clock advance and the clock split buffers of cts_repair.tcl share
# their names with the nets they drive. In the written Verilog a wire and a
# cell of one name clash, and Yosys refused the netlist ("Cannot add cell
# `\clock_advance_32650' because a signal with the same name was already
# created"). Each such net gets the suffix _net before the final database
# and netlist are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL"} {
    utl::error FLW 970 "net ${name}_net exists already"
  }
  $net rename ${name}_net
  incr renamed
}
utl::info FLW 971 "$renamed nets renamed apart from their cells"
