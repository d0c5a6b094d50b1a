foreach name {LEF_FILES BASE_DEF EDITS_FILE PATCHED_DEF ROUTED_DEF CHANGED_NETS_FILE DRC_FILE MIN_ROUTING_LAYER METAL_TOP_LAYER FROZEN_LAYERS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "metal route: $name is not set"
  }
}

source flow/metal/held_route.tcl

# LAYOUT
# The session starts from the DEF, since holding nets as special wires crashed on a database read
# from the .odb. It is a scratch copy and is never saved.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(BASE_DEF)
set block [ord::get_db_block]

# EDITS
proc find_pin { line instance pin } {
  set block [ord::get_db_block]
  set inst [$block findInst $instance]
  if { $inst == "NULL" } {
    error "metal route: line $line: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "metal route: line $line: $instance ([[$inst getMaster] getName]) has no pin $pin"
  }
  if { [$iterm getSigType] == "POWER" || [$iterm getSigType] == "GROUND" } {
    error "metal route: line $line: $instance/$pin is a supply pin"
  }
  return $iterm
}

set changed [dict create]
set new_nets {}
set edits [open $::env(EDITS_FILE)]
while { [gets $edits row] >= 0 } {
  lassign [split $row "\t"] line kind instance pin target target_pin
  set iterm [find_pin $line $instance $pin]
  set net [$iterm getNet]
  if { $kind == "disconnect" } {
    if { $net == "NULL" } {
      error "metal route: line $line: $instance/$pin is not connected"
    }
    if { [$net isSpecial] } {
      error "metal route: line $line: $instance/$pin is on the special net [$net getName]"
    }
    dict set changed [$net getName] $net
    $iterm disconnect
    continue
  }
  if { $net != "NULL" } {
    error "metal route: line $line: $instance/$pin is on [$net getName]; disconnect it first"
  }
  if { $kind == "connect_net" } {
    set net [$block findNet $target]
    if { $net == "NULL" } {
      error "metal route: line $line: no net $target"
    }
    if { [$net isSpecial] } {
      error "metal route: line $line: $target is a special net"
    }
  } else {
    set driver [find_pin $line $target $target_pin]
    if { ![$driver isOutputSignal] } {
      error "metal route: line $line: $target/$target_pin is no output"
    }
    set net [$driver getNet]
    if { $net == "NULL" } {
      # An open output gets a net of its own, named after it
      set name "${target}_${target_pin}"
      if { [$block findNet $name] != "NULL" } {
        error "metal route: line $line: a net $name is there already"
      }
      set net [odb::dbNet_create $block $name]
      $net setSigType SIGNAL
      $driver connect $net
      lappend new_nets $name
    }
  }
  $iterm connect $net
  dict set changed [$net getName] $net
}
close $edits

# FROZEN LAYERS
# A changed net is routed anew below the frozen layers, so one that has wire or vias on them
# would change them. Such a change stops here, before routing.
set frozen_nets 0
dict for {name net} $changed {
  set layers [frozen_shapes $net $::env(FROZEN_LAYERS)]
  if { [llength $layers] } {
    puts "metal route: MISS $name has wires or vias on [join [lsort $layers] {, }] in the base layout"
    incr frozen_nets
  }
}
if { $frozen_nets } {
  error "metal route: $frozen_nets changed nets have wires on the frozen layers; choose other spares or ties"
}

# CHANGED NETS
# Each changed net keeps one driver, and loses its wires
set routed_nets {}
dict for {name net} $changed {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers > 1 } {
    error "metal route: $name has $drivers drivers"
  }
  if { $loads > 0 && $drivers == 0 } {
    error "metal route: $name has $loads loads and no driver"
  }
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
  if { $drivers + $loads > 1 } {
    lappend routed_nets $name
  }
}
puts "metal route: [dict size $changed] changed nets, [llength $routed_nets] to route, [llength $new_nets] new"
write_def $::env(PATCHED_DEF)

set names [open $::env(CHANGED_NETS_FILE) w]
foreach name [dict keys $changed] {
  puts $names $name
}
close $names

# ROUTE
# Every untouched net is held as special wiring, and the changed nets are routed alone
route_changed_nets "metal route" $changed $routed_nets $::env(MIN_ROUTING_LAYER) $::env(METAL_TOP_LAYER) $::env(DRC_FILE)
write_def $::env(ROUTED_DEF)
puts "metal route: [llength $routed_nets] nets routed"
