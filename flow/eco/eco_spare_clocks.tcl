read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# CORNER AND MODE
# The spare flops are timed as the skew check times them: at SS, with scan_en held high as in
# shift, which is also how a used spare flop is clocked once its gate's enable moves.
if { ![info exists ::env(PLATFORM_DIR)] } {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
foreach lib $::env(SPARE_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SPARE_SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X

proc pin_arrival { pin } {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if { $path == "NULL" } {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc arrival { iterm } {
  return [pin_arrival [sta::db_to_sta_pin $iterm]]
}

# SPARE GATES AND LEAVES
set gates {}
foreach inst [$block getInsts] {
  if { [regexp {^spare_gate_[0-9]+$} [$inst getName]] } {
    lappend gates $inst
  }
}
if { ![llength $gates] } {
  error "eco spare clocks: no spare gate in the layout"
}
# A leaf is reached at its buffer or at any of its sinks, whose arrival holds the leaf wire's own
# delay and slew, and the net into a leaf's buffer is reached at that buffer. A gate on the net
# into leaf buffers delays every leaf below it, so it is kept off nets above other spare gates.
set leaves {}
set used_leaves {}
set below {}
foreach net [$block getNets] {
  if { ![regexp {^clknet_(leaf_[0-9]+|[0-9][0-9a-z_]*)_clk$} [$net getName]] } {
    continue
  }
  set leaf [string match clknet_leaf_* [$net getName]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match spare_gate_* [$inst getName]] } {
      dict incr used_leaves [$net getName]
    } elseif { $leaf || ([$iterm isInputSignal] && [string match clkbuf_leaf_* [$inst getName]]) } {
      lappend leaves [list $net $iterm [center $inst]]
    }
    if { !$leaf && [$iterm isInputSignal] && [string match clkbuf_leaf_* [$inst getName]] } {
      dict lappend below [$net getName] [[[$inst findITerm Y] getNet] getName]
    }
  }
}
proc above_spares { net own_leaf } {
  if { ![dict exists $::below [$net getName]] } {
    return 0
  }
  foreach leaf [dict get $::below [$net getName]] {
    set count [expr {[dict exists $::used_leaves $leaf] ? [dict get $::used_leaves $leaf] : 0}]
    if { $count > ($leaf eq [$own_leaf getName] ? 1 : 0) } {
      return 1
    }
  }
  return 0
}

# MEASUREMENT
# Extraction of the routed layout, then each gate's flops against the window of the registers of
# clk within the reach around them: no later than the earliest plus the skew bound, no earlier
# than the latest less it.
set reach [expr {$::env(SPARE_NEIGHBOUR_REACH) * $micron}]
set skew_bound $::env(SPARE_SKEW)
set guard $::env(SPARE_CLOCK_GUARD)
proc measure {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF_FILE)
  read_spef $::env(SPEF_FILE)
  sta::find_timing

  set registers {}
  foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
    set inst [$::block findInst [get_full_name [$pin instance]]]
    if { $inst == "NULL" || [regexp {^spare_} [$inst getName]] } {
      continue
    }
    set time [pin_arrival $pin]
    if { $time != "" } {
      lappend registers [list {*}[center $inst] $time]
    }
  }

  set result {}
  foreach gate $::gates {
    set low ""
    set high ""
    set times {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set time [arrival $iterm]
      if { $time == "" } {
        error "eco spare clocks: [[$iterm getInst] getName] has no clock arrival"
      }
      lappend times $time
      lassign [center [$iterm getInst]] x y
      set neighbours {}
      foreach register $registers {
        lassign $register rx ry other
        if { ($rx - $x) ** 2 + ($ry - $y) ** 2 <= $::reach ** 2 } {
          lappend neighbours $other
        }
      }
      if { ![llength $neighbours] } {
        continue
      }
      set flop_low [expr {[tcl::mathfunc::max {*}$neighbours] - $::skew_bound}]
      set flop_high [expr {[tcl::mathfunc::min {*}$neighbours] + $::skew_bound}]
      set low [expr {$low == "" ? $flop_low : max($low, $flop_low)}]
      set high [expr {$high == "" ? $flop_high : min($high, $flop_high)}]
    }
    if { $low == "" } {
      error "eco spare clocks: no register of clk within $::env(SPARE_NEIGHBOUR_REACH) um of [$gate getName]'s flops"
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set clock [arrival [$gate findITerm CLK]]
    dict set result [$gate getName] [list $early $late $low $high $clock [expr {min($early - $low, $high - $late)}]]
  }
  return $result
}

proc summary { figures } {
  set outside 0
  set least ""
  dict for {name figure} $figures {
    set margin [lindex $figure 5]
    set least [expr {$least == "" ? $margin : min($least, $margin)}]
    if { $margin < 0 } {
      incr outside
    }
  }
  return [format "%d of %d spare gates with flops outside their window, least margin %.1f ps" $outside [dict size $figures] $least]
}

# CORRECTION
# A gate whose flops fall outside the window, or within the guard of its edges, keeps its place
# and gated clock and takes another leaf, its flops' arrival predicted from the buffer's, the stub
# out to the gate and the gate's delay as measured. Among the leaves that bring them inside the
# guard it takes the one nearest the window's middle, where each um of stub also weighs, since a
# long stub loads a start leaf and switches in every cycle. Where no leaf brings them inside the
# guard it takes the one that brings them nearest, however long its stub. Both leaves lose their
# wires and are routed again, and the next round measures the result.
set stub_reach [expr {$::env(SPARE_STUB_REACH) * $micron}]
set figures [measure]
puts "eco spare clocks: before, [summary $figures]"
set moved 0

# A late gate that no leaf brings nearer takes the faster variant of its cell, whose outline and
# pins are the same, so that its wires and the extraction stand and its flops are timed again at
# once; it keeps the variant only if they then lie nearer their window.
set fast_master [[ord::get_db] findMaster $::env(SPARE_GATE_FAST_MASTER)]
if { $fast_master == "NULL" } {
  error "eco spare clocks: no master $::env(SPARE_GATE_FAST_MASTER)"
}
set fast_gates 0
proc swap_gate { gate master } {
  $gate setDoNotTouch 0
  if { ![$gate swapMaster $master] } {
    error "eco spare clocks: [$gate getName] cannot take [$master getName]"
  }
  $gate setDoNotTouch 1
}
proc flop_times { gate } {
  set times {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      lappend times [arrival $iterm]
    }
  }
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
proc try_fast { round gate low high margin } {
  set master [$gate getMaster]
  if { [$master getName] eq [$::fast_master getName] } {
    return 0
  }
  swap_gate $gate $::fast_master
  lassign [flop_times $gate] early late
  set fast_margin [expr {min($early - $low, $high - $late)}]
  if { $fast_margin <= $margin } {
    swap_gate $gate $master
    puts [format "eco spare clocks: round %d, %s keeps %s, %s would give %.1f ps of margin against %.1f" \
      $round [$gate getName] [$master getName] [$::fast_master getName] $fast_margin $margin]
    return 0
  }
  incr ::fast_gates
  puts [format "eco spare clocks: round %d, %s takes %s, %.1f to %.1f ps, margin %.1f ps against %.1f" \
    $round [$gate getName] [$::fast_master getName] $early $late $fast_margin $margin]
  return 1
}

# Each gate's best measured leaf so far, and the leaves it has left. A move that measures worse
# is taken back in the next round, and a gate never moves to a leaf that it has left, so that the
# rounds cannot swing between two leaves. Moves onto a leaf also delay the gates already on it,
# so a gate that has not moved can fall outside its window and is corrected in a later round.
set best_leaf {}
set left_leaves {}
proc remember { figures } {
  foreach gate $::gates {
    set margin [lindex [dict get $figures [$gate getName]] 5]
    set net [[$gate findITerm CLK] getNet]
    if { ![dict exists $::best_leaf [$gate getName]] || $margin > [lindex [dict get $::best_leaf [$gate getName]] 1] } {
      dict set ::best_leaf [$gate getName] [list $net $margin]
    }
  }
}
remember $figures

proc move_gate { gate new_net } {
  set old_net [[$gate findITerm CLK] getNet]
  dict lappend ::left_leaves [$gate getName] [$old_net getName]
  # A dont_touch cell refuses a new connection, so the spare gate's mark is lifted for it
  $gate setDoNotTouch 0
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $new_net
  $gate setDoNotTouch 1
  dict incr ::used_leaves [$old_net getName] -1
  dict incr ::used_leaves [$new_net getName]
  dict set ::changed [$old_net getName] $old_net
  dict set ::changed [$new_net getName] $new_net
}
for { set round 1 } { $round <= $::env(SPARE_CLOCK_ROUNDS) } { incr round } {
  set changed {}
  set swapped 0
  set reach_times {}
  foreach leaf $leaves {
    lappend reach_times [arrival [lindex $leaf 1]]
  }
  foreach gate $gates {
    lassign [dict get $figures [$gate getName]] early late low high clock margin
    if { $margin >= $guard } {
      continue
    }
    lassign [dict get $best_leaf [$gate getName]] best_net best_margin
    if { $best_margin > $margin && $best_net != [[$gate findITerm CLK] getNet] } {
      set old_name [[[$gate findITerm CLK] getNet] getName]
      move_gate $gate $best_net
      puts [format "eco spare clocks: round %d, %s back from %s to %s, %.1f ps of margin there against %.1f" \
        $round [$gate getName] $old_name [$best_net getName] $best_margin $margin]
      continue
    }
    set middle [expr {($low + $high) / 2.0}]
    set delay [expr {($early + $late) / 2.0 - $clock}]
    set old_net [[$gate findITerm CLK] getNet]
    set position [center $gate]
    set best ""
    set best_cost [expr {abs($early - $middle) + abs($late - $middle)}]
    set best_margin $margin
    foreach leaf $leaves time $reach_times {
      lassign $leaf net driver driver_position
      if { $net == $old_net || ([dict exists $used_leaves [$net getName]] && [dict get $used_leaves [$net getName]] >= $::env(SPARE_CLOCK_LEAF_GATES)) } {
        continue
      }
      if { [dict exists $left_leaves [$gate getName]] && [$net getName] in [dict get $left_leaves [$gate getName]] } {
        continue
      }
      if { [above_spares $net $old_net] } {
        continue
      }
      set stub [distance $driver_position $position]
      if { $stub > $stub_reach } {
        continue
      }
      set stub [expr {$stub / double($micron)}]
      if { $time == "" } {
        continue
      }
      set time [expr {$time + $::env(SPARE_STUB_DELAY) * $stub + $delay}]
      set cost [expr {2 * abs($time - $middle) + $::env(SPARE_STUB_WEIGHT) * $stub}]
      set leaf_margin [expr {min($time - $low, $high - $time)}]
      if { $leaf_margin >= $guard ? ($best_margin < $guard || $cost < $best_cost) : $leaf_margin > $best_margin } {
        set best $leaf
        set best_cost $cost
        set best_margin [expr {min($leaf_margin, $guard)}]
        set best_time $time
      }
    }
    if { $best == "" } {
      puts [format "eco spare clocks: round %d, %s keeps %s, no leaf within %.0f um does better (%.1f to %.1f ps in %.1f to %.1f ps)" \
        $round [$gate getName] [$old_net getName] $::env(SPARE_STUB_REACH) $early $late $low $high]
      if { $high - $late < $early - $low } {
        incr swapped [try_fast $round $gate $low $high $margin]
      }
      continue
    }
    set new_net [lindex $best 0]
    move_gate $gate $new_net
    incr moved
    puts [format "eco spare clocks: round %d, %s from %s to %s, %.1f to %.1f ps, %.1f ps expected, window %.1f to %.1f ps" \
      $round [$gate getName] [$old_net getName] [$new_net getName] $early $late $best_time $low $high]
  }
  if { ![dict size $changed] && !$swapped } {
    break
  }

  # ROUTING
  if { [dict size $changed] } {
    dict for {name net} $changed {
      set wire [$net getWire]
      if { $wire != "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
    source $::env(FASTROUTE_TCL)
    global_route -congestion_iterations 30
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -droute_end_iter 64 -verbose 1 -output_drc $::env(DRC_FILE)
    dict for {name net} $changed {
      if { [$net getWire] == "NULL" } {
        error "eco spare clocks: $name is left without wires"
      }
    }
  }
  set figures [measure]
  remember $figures
  puts "eco spare clocks: round $round, [dict size $changed] leaves routed again, $swapped gates on the faster cell, [summary $figures]"
}

# REPORT
set file [open $::env(REPORT_FILE) w]
puts $file [join {gate leaf cell early_ps late_ps low_ps high_ps margin_ps} "\t"]
foreach gate $gates {
  lassign [dict get $figures [$gate getName]] early late low high clock margin
  puts $file [join [list [$gate getName] [[[$gate findITerm CLK] getNet] getName] [[$gate getMaster] getName] {*}[lmap value [list $early $late $low $high $margin] { format %.1f $value }]] "\t"]
}
close $file
puts "eco spare clocks: $moved gates moved to another leaf, $fast_gates on [$fast_master getName], [summary $figures]"
write_db $::env(OUTPUT_ODB)
