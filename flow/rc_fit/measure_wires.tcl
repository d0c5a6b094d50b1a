# DESIGN
# The router's database is read as it is; a routed DEF needs the LEF files with it.
if { [info exists ::env(ODB_FILE)] && $::env(ODB_FILE) != "" } {
  read_db $::env(ODB_FILE)
} else {
  foreach lef_file $::env(LEF_FILES) {
    read_lef $lef_file
  }
  read_def $::env(DEF_FILE)
}

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# LAYERS
set routing_layers {}
set via_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "ROUTING" && [$layer getRoutingLevel] <= 9 } {
    lappend routing_layers [$layer getName]
    if { [$layer getRoutingLevel] < 9 } {
      lappend via_layers [[$layer getUpperLayer] getName]
    }
  }
}

proc cut_layer_of { via } {
  return [[[$via getBottomLayer] getUpperLayer] getName]
}

# WIRES
set out [open $::env(WIRES_FILE) w]
puts $out [join [concat net kind $routing_layers $via_layers] "\t"]

set decoder [odb::dbWireDecoder]
set measured 0
foreach net [$block getNets] {
  set kind [string tolower [$net getSigType]]
  if { $kind != "signal" && $kind != "clock" } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }

  set length [dict create]
  set vias [dict create]
  $decoder begin $wire
  set last ""
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
         || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE } {
      set last ""
    } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $last != "" } {
        set run [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        dict incr length [[$decoder getLayer] getName] $run
      }
      set last $point
    } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      dict incr vias [cut_layer_of [$decoder getTechVia]]
    } elseif { $opcode == $odb::dbWireDecoder_VIA } {
      dict incr vias [cut_layer_of [$decoder getVia]]
    }
  }

  set row [list [$net getName] $kind]
  foreach layer $routing_layers {
    set run 0
    if { [dict exists $length $layer] } {
      set run [dict get $length $layer]
    }
    lappend row [format %.4f [expr {$run / $units}]]
  }
  foreach layer $via_layers {
    set count 0
    if { [dict exists $vias $layer] } {
      set count [dict get $vias $layer]
    }
    lappend row $count
  }
  puts $out [join $row "\t"]
  incr measured
}
close $out
puts "measured $measured routed nets into $::env(WIRES_FILE)"
