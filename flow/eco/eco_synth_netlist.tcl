# The base layout's synthesized netlist with the ECO's functional edits and its spare cells. Sign-off
# proves the routed netlist against it, since a new synthesis of the changed RTL restructures
# units that the change does not touch.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc eco_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    error "eco synth netlist: no master $name"
  }
  return $master
}

# FUNCTIONAL EDITS
# The rebuilt read word, its ties and the swept cells, written against this netlist's names. A
# netlist of the changed RTL takes none.
if { $::env(EDITS_FILE) != "" } {
  source $::env(EDITS_FILE)
}

# SPARE CELLS
# The final layout's spares, with their scan inputs on the island's tie-low and their scan
# outputs open, since the chains are stitched in the layout
source $::env(SPARE_EDITS_FILE)
write_verilog $::env(OUTPUT_NETLIST)
puts "eco synth netlist: [llength [$block getInsts]] instances in $::env(OUTPUT_NETLIST)"
