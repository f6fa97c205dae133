# The routed layout takes a new netlist: cells that still serve are kept, and the patch's cells are
# placed beside the pins they join, not yet legally.
proc take_netlist {file} {
  update_netlist $file
}
