read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# GLOBAL ROUTE
# The whole die is routed globally again for guides. The detailed router keeps every sound
# wire, so only the nets that the edits left without wires are laid anew.
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30

# DETAILED ROUTE
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -droute_end_iter 64 -verbose 1 -output_drc $::env(DRC_FILE)
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] == "NULL" } {
    incr unrouted
  }
}
puts "eco route: $unrouted signal nets without wires"
if { $unrouted } {
  error "eco route: $unrouted signal nets left without wires"
}
write_db $::env(OUTPUT_ODB)
