# PORT REGISTERS
# A stream port keeps only part of the period (340 ps in, 240 ps out), while the register behind
# it has the whole period on its other side. Each such register is held in a strip along the
# edge that holds its pin, so that the port's path is short wire and its hold padding stays small.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($::env(PORT_REGISTER_DEPTH) * $dbu)}]
set reach [expr {round($::env(PORT_REGISTER_REACH) * $dbu)}]

proc port_is_repeater { inst } {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

proc port_is_flop { inst } {
  return [regexp {^SDF} [[$inst getMaster] getName]]
}

# Flops whose data pin the port drives, or whose output reaches the port, through repeaters
proc port_registers { bterm } {
  set found {}
  set frontier [list [$bterm getNet]]
  set input [expr {[$bterm getIoType] == "INPUT"}]
  for { set level 0 } { $level < 4 && [llength $frontier] } { incr level } {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if { $input && [$iterm isInputSignal] } {
          if { [port_is_flop $inst] && [[$iterm getMTerm] getName] == "D" } {
            lappend found $inst
          } elseif { [port_is_repeater $inst] } {
            lappend next [[$inst findITerm Y] getNet]
          }
        } elseif { !$input && [$iterm isOutputSignal] } {
          if { [port_is_flop $inst] } {
            lappend found $inst
          } elseif { [port_is_repeater $inst] } {
            lappend next [[$inst findITerm A] getNet]
          }
        }
      }
    }
    set frontier [lmap net $next { expr {$net == "NULL" ? [continue] : $net} }]
  }
  return $found
}

# EDGES
# A pin lies on the die's west edge, or on the notch's west or south edge
set die [$block getDieArea]
set strips [dict create]
foreach bterm [$block getBTerms] {
  if { ![regexp {^(s_axis_t|m_axis_t)} [$bterm getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if { [$box xMin] == [$die xMin] } {
    set edge west
    set along $y
  } elseif { [$box xMin] < [$die xMax] / 2 + $dbu && [$box xMax] > [$die xMax] / 2 - $dbu } {
    set edge notch_west
    set along $y
  } else {
    set edge notch_south
    set along $x
  }
  set flops [port_registers $bterm]
  if { ![llength $flops] } {
    puts "port registers: [$bterm getName] has no register on its path"
    continue
  }
  dict lappend strips $edge [list $along [$box xMin] [$box yMin] [$box xMax] [$box yMax] $flops]
}

# REGIONS
# Inclusive regions: the registers must stay inside, and other cells may use the room too
foreach edge [dict keys $strips] {
  set pins [dict get $strips $edge]
  set low [tcl::mathfunc::min {*}[lmap pin $pins { lindex $pin 0 }]]
  set high [tcl::mathfunc::max {*}[lmap pin $pins { lindex $pin 0 }]]
  set edge_x [lindex $pins 0 1]
  set edge_y [lindex $pins 0 2]
  switch $edge {
    west {
      set box [list [$die xMin] [expr {$low - $reach}] [expr {[$die xMin] + $depth}] [expr {$high + $reach}]]
    }
    notch_west {
      set box [list [expr {[lindex $pins 0 3] - $depth}] [expr {$low - $reach}] [lindex $pins 0 3] [expr {$high + $reach}]]
    }
    notch_south {
      set box [list [expr {$low - $reach}] [expr {[lindex $pins 0 4] - $depth}] [expr {$high + $reach}] [lindex $pins 0 4]]
    }
  }
  set region [odb::dbRegion_create $block "port_registers_$edge"]
  odb::dbBox_create $region {*}$box
  set count 0
  foreach pin $pins {
    foreach flop [lindex $pin 5] {
      if { [$flop getRegion] == "NULL" } {
        $region addInst $flop
        incr count
      }
    }
  }
  puts "port registers: $count registers held in [format {%.1f %.1f %.1f %.1f} {*}[lmap value $box { expr {double($value) / $dbu} }]] ($edge)"
}
