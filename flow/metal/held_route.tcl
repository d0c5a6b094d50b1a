# ROUTING OF CHOSEN NETS ALONE
# Sourced by the metal-only change (flow/metal/metal_route.tcl) and by the ECO's tie net stage
# (flow/eco/eco_tie_route.tcl). Each holds every net that it does not route as special wiring, so
# that the router lays the chosen nets alone and moves no other wire.

# The layers of LAYERS_HELD on which a net has wires or vias
proc frozen_shapes { net layers_held } {
  set found {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $found
  }
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while { [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE } {
    set layers {}
    if { $op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
      $::odb::dbWireDecoder_VWIRE] } {
      set layers [list [[$decoder getLayer] getName]]
    } elseif { $op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA } {
      set via [expr { $op == $::odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia] }]
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    foreach layer $layers {
      if { $layer in $layers_held && $layer ni $found } {
        lappend found $layer
      }
    }
  }
  return $found
}

# The router moves neighbouring wires whatever their wire type or dont_touch says. A net made
# special, with its shapes as special wires, is fixed metal to the router.
proc hold_net { net } {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while { [$shapes next $shape] } {
      set box [$shape getBox]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via == "NULL" } {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr { [$box xMin] - [$origin xMin] }] [expr { [$box yMin] - [$origin yMin] }] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}

# Routes the nets of the dict CHANGED (name to net) between the layers BOTTOM and TOP with every
# other net held, and stops if one of ROUTED_NETS is left without wires or the cell count moved.
proc route_changed_nets { tag changed routed_nets bottom top drc_file } {
  set block [ord::get_db_block]
  set cells_before [llength [$block getInsts]]
  set held 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $changed [$net getName]] } {
      continue
    }
    hold_net $net
    incr held
  }
  puts "$tag: $held nets held as special wires"

  set_routing_layers -signal $bottom-$top
  global_route -congestion_iterations 30
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -bridge_antennas -output_drc $drc_file -verbose 1

  set unrouted {}
  foreach name $routed_nets {
    if { [[$block findNet $name] getWire] == "NULL" } {
      lappend unrouted $name
    }
  }
  if { [llength $unrouted] } {
    error "$tag: [llength $unrouted] changed nets left without wires: [lrange $unrouted 0 9]"
  }
  set cells_after [llength [$block getInsts]]
  if { $cells_after != $cells_before } {
    error "$tag: the router took the cell count from $cells_before to $cells_after"
  }
}
