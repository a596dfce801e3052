# Nets named like a cell

# The macro clock branch names each net after its driving buffer, which a Verilog netlist can't hold,
# so those nets take a suffix before the final database and netlist are written.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    utl::report "Net [$net getName] renamed [$net getName]_net"
    $net rename "[$net getName]_net"
  }
}
