# SETTINGS
foreach name {LEF_FILES BASE_DEF PATCHED_DEF ROUTED_DEF CHANGED_NETS_FILE DRC_FILE MIN_ROUTING_LAYER TIE_TOP_LAYER
  HELD_LAYERS TIE_NET_PATTERN} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "eco tie route: $name is not set"
  }
}
source flow/metal/held_route.tcl

# LAYOUT
# A scratch session from the DEF, as for a metal-only change; only its routed DEF is kept
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(BASE_DEF)
set block [ord::get_db_block]

# TIE NETS
# A metal-only change frees a spare input by cutting it from its island's tie net, and routes that
# net again below the layers that it keeps. A tie net with wires on those layers can then not be
# cut, so each one is routed again here, below them, while the layers are still the ECO's own.
set changed [dict create]
set tie_nets 0
foreach net [$block getNets] {
  if { ![regexp $::env(TIE_NET_PATTERN) [$net getName]] } {
    continue
  }
  incr tie_nets
  if { [llength [frozen_shapes $net $::env(HELD_LAYERS)]] } {
    dict set changed [$net getName] $net
  }
}
if { $tie_nets == 0 } {
  error "eco tie route: no net matches $::env(TIE_NET_PATTERN)"
}
puts "eco tie route: [dict size $changed] of $tie_nets tie nets have wires on $::env(HELD_LAYERS)"

set names [open $::env(CHANGED_NETS_FILE) w]
foreach name [dict keys $changed] {
  puts $names $name
}
close $names

set routed_nets [dict keys $changed]
dict for {name net} $changed {
  odb::dbWire_destroy [$net getWire]
}
write_def $::env(PATCHED_DEF)

# ROUTE
if { [dict size $changed] } {
  route_changed_nets "eco tie route" $changed $routed_nets $::env(MIN_ROUTING_LAYER) $::env(TIE_TOP_LAYER) $::env(DRC_FILE)
} else {
  set drc [open $::env(DRC_FILE) w]
  close $drc
}
write_def $::env(ROUTED_DEF)
puts "eco tie route: [llength $routed_nets] tie nets routed on $::env(MIN_ROUTING_LAYER) to $::env(TIE_TOP_LAYER)"
