source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set report_file $::env(REPORTS_DIR)/5_5_power.rpt
set spef_file $::env(RESULTS_DIR)/5_5_power.spef
set hold_floor $::env(POWER_HOLD_FLOOR)
set tolerance $::env(POWER_SLACK_TOLERANCE)

# EXTRACTION
# A cell of another threshold has the same footprint and pins, so the wires and their
# extraction stay valid through every swap. Each corner reads the extraction on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}

# SLACKS
# In ps, the flow's unit
set endpoint_clocks {}
proc endpoint_slacks {delay} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    dict set slacks $endpoint [get_property $path slack]
    set clock [get_property $path endpoint_clock]
    if {$clock ne ""} {
      dict set ::endpoint_clocks $endpoint [get_full_name $clock]
    }
  }
  return $slacks
}

proc figures {} {
  set result {}
  foreach name $::env(CORNERS) {
    dict set result "setup $name" [format %.1f [worst_slack -max -corner $name]]
    dict set result "hold $name" [format %.1f [worst_slack -min -corner $name]]
  }
  dict set result slew [sta::max_slew_violation_count]
  dict set result capacitance [sta::max_capacitance_violation_count]
  return $result
}

set setup_before [endpoint_slacks max]
set hold_before [endpoint_slacks min]
set before [figures]

# FLOORS
# The setup floor stands above the worst endpoints of clk that the stage margins are judged on,
# so that these keep their slack and no other endpoint falls among them.
set clock_slacks {}
dict for {endpoint slack} $setup_before {
  if {[dict exists $endpoint_clocks $endpoint] && [dict get $endpoint_clocks $endpoint] eq "clk"} {
    lappend clock_slacks $slack
  }
}
set ranked_slack [lindex [lsort -real $clock_slacks] [expr {$::env(POWER_RANKED_ENDPOINTS) - 1}]]
set setup_floor [expr {$ranked_slack + $::env(POWER_SETUP_FLOOR_MARGIN)}]

# PORT REGISTERS
# Their clock to output and setup are terms of the port budgets, so they keep their cells.
set port_inputs [get_ports {s_axis_t* m_axis_tready paddr* psel penable pwrite pwdata* scan_in*}]
set port_outputs [get_ports {m_axis_t* s_axis_tready prdata* pready pslverr scan_out*}]
set port_registers {}
foreach path [find_timing_paths -path_delay max -from $port_inputs -group_path_count 100000000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -path_delay max -to $port_outputs -group_path_count 100000000 \
    -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  set start [get_property $path startpoint]
  if {![get_property $start is_port]} {
    dict set port_registers [get_full_name [get_cells -of_objects $start]] 1
  }
}

# CANDIDATES
# Cells that drive a clock net (tree buffers and inverters, clock gates) keep theirs, so the
# tree stays as built.
set db [ord::get_db]
set candidates {}
set skipped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> base flavour]} { continue }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP|TIEHI|TIELO|ICG)} $name]} { continue }
  if {[$db findMaster ${base}R] eq "NULL"} {
    dict incr skipped "no regular twin"
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr skipped "dont touch"
    continue
  }
  set instance [get_full_name [sta::db_inst_to_sta $inst]]
  if {[dict exists $port_registers $instance]} {
    dict incr skipped "port register"
    continue
  }
  set clock_driver 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$term isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {$clock_driver} {
    dict incr skipped "clock driver"
    continue
  }
  lappend candidates [list $instance $name ${base}R]
}

# Worst setup slack through any pin of the cell, at any corner
proc cell_slack {instance} {
  set worst 1e30
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# BREAKING ENDPOINTS
# An endpoint that met the floor before must meet it after, and one below it may lose no more
# than the tolerance.
proc breaking {delay before floor} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -slack_max $floor -group_path_count 100000000 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set old [expr {[dict exists $before $endpoint] ? [dict get $before $endpoint] : 1e30}]
    if {($old >= $floor && $slack < $floor) || ($old < $floor && $slack < $old - $::tolerance)} {
      lappend found $path
    }
  }
  return $found
}

proc all_breaking {} {
  return [concat [breaking max $::setup_before $::setup_floor] [breaking min $::hold_before $::hold_floor]]
}

# A slower cell can also slow a path that does not pass it. A cell's output takes the worst slew
# of its inputs, so a slow edge reaches paths through the cells that it drives. A register of
# another threshold also loads its leaf of the clock tree differently. Level 0 is the path's own
# cells, levels 1 to 3 add the cells that many stages before them, and level 4 the registers on
# the clock nets of the path's registers.
proc drivers {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} { continue }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { continue }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      lappend found [get_cells -of_objects $driver]
    }
  }
  return $found
}

proc path_cells {path level} {
  set cells {}
  set front {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {$cell eq ""} { continue }
    dict set cells [get_full_name $cell] 1
    lappend front $cell
  }
  if {$level >= 1 && $level <= 3} {
    for {set depth 0} {$depth < $level} {incr depth} {
      set next {}
      foreach cell $front {
        foreach driver [drivers $cell] {
          set name [get_full_name $driver]
          if {[dict exists $cells $name]} { continue }
          dict set cells $name 1
          lappend next $driver
        }
      }
      set front $next
    }
  }
  if {$level == 4} {
    foreach cell $front {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} { continue }
        foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
          dict set cells [get_full_name [get_cells -of_objects $load]] 1
        }
      }
    }
  }
  return [dict keys $cells]
}

# REVERT
# Each breaking path gives back the swapped cells of the lowest level that has any, the
# current pass's first. A cell that went back is not tried again.
proc revert {} {
  for {set round 1} {$round <= $::env(POWER_REVERT_ROUNDS)} {incr round} {
    set paths [all_breaking]
    if {![llength $paths]} {
      return
    }
    set count 0
    foreach path $paths {
      set found 0
      foreach level {0 1 2 3 4} {
        set cells [path_cells $path $level]
        foreach earlier {0 1} {
          foreach instance $cells {
            if {![dict exists $::swapped $instance]} { continue }
            if {!$earlier && [dict get $::swap_pass $instance] != $::pass} { continue }
            replace_cell $instance [dict get $::swapped $instance]
            dict set ::reverted $instance [dict get $::swapped $instance]
            dict unset ::swapped $instance
            incr found
          }
          if {$found} { break }
        }
        if {$found} { break }
      }
      incr count $found
    }
    puts "power recovery pass $::pass round $round: [llength $paths] endpoints, $count cells back"
    if {!$count} {
      break
    }
  }

  # Where no cell near the breaking paths is found, the pass's cells in their fan-in cones go
  # back, and failing that the whole pass
  foreach path [all_breaking] {
    set cone [get_fanin -to [get_property $path endpoint] -only_cells -flat]
    foreach cell $cone {
      set instance [get_full_name $cell]
      if {$instance eq ""} { continue }
      if {![dict exists $::swapped $instance] || [dict get $::swap_pass $instance] != $::pass} { continue }
      replace_cell $instance [dict get $::swapped $instance]
      dict set ::reverted $instance [dict get $::swapped $instance]
      dict unset ::swapped $instance
    }
  }
  if {[llength [all_breaking]]} {
    set count 0
    dict for {instance old} $::swapped {
      if {[dict get $::swap_pass $instance] != $::pass} { continue }
      replace_cell $instance $old
      dict set ::reverted $instance $old
      dict unset ::swapped $instance
      incr count
    }
    puts "power recovery pass $::pass: [llength [all_breaking]] endpoints still break, the pass's $count cells back"
  }
}

# SWAP
# Passes go from the most slack down, so that each pass sees what the earlier ones left.
set swapped {}
set swap_pass {}
set reverted {}
set passes {}
set pass 0
foreach margin $::env(POWER_CELL_MARGINS) {
  incr pass
  set threshold [expr {$setup_floor + $margin}]
  set count 0
  foreach candidate $candidates {
    lassign $candidate instance old new
    if {[dict exists $swapped $instance] || [dict exists $reverted $instance]} { continue }
    if {[cell_slack $instance] < $threshold} { continue }
    replace_cell $instance $new
    dict set swapped $instance $old
    dict set swap_pass $instance $pass
    incr count
  }
  revert
  lappend passes [format "cell slack %.1f ps: %d swapped, %d kept in all" $threshold $count [dict size $swapped]]
}

# DESIGN RULES
# A cell of the regular threshold drives less current, so a swapped driver can break a slew or
# capacitance limit that the repair had met. The swapped buffers go back first, then every swap.
proc rule_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
proc give_back {kind} {
  dict for {instance old} $::swapped {
    if {$kind ne "all" && ![regexp {^(BUF|HB)} $old]} { continue }
    replace_cell $instance $old
    dict set ::reverted $instance $old
    dict unset ::swapped $instance
  }
}

# Swapped cells that drive a pin over its slew or capacitance limit go back first
proc rule_drivers {} {
  set report_path $::env(REPORTS_DIR)/5_5_power_rules.txt
  report_check_types -max_slew -max_capacitance -violators > $report_path
  set stream [open $report_path]
  set lines [split [read $stream] "\n"]
  close $stream
  set drivers {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} { continue }
    if {![string match {*\\\[*} $name]} {
      set name [string map {[ \\[ ] \\]} $name]
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { continue }
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  return [dict keys $drivers]
}
set rules_before [expr {[dict get $before slew] + [dict get $before capacitance]}]
for {set round 1} {$round <= $::env(POWER_REVERT_ROUNDS) && [rule_violations] > $rules_before} {incr round} {
  set count 0
  foreach instance [rule_drivers] {
    if {![dict exists $swapped $instance]} { continue }
    replace_cell $instance [dict get $swapped $instance]
    dict set reverted $instance [dict get $swapped $instance]
    dict unset swapped $instance
    incr count
  }
  puts "power recovery rules round $round: [rule_violations] pins over their limits, $count drivers back"
  if {!$count} {
    break
  }
}
if {[rule_violations] > $rules_before} {
  give_back buffers
}
if {[rule_violations] > $rules_before} {
  give_back all
}

# SETTLING
# The rule repairs above can move slack again, so the breaking endpoints are judged once more. If
# any still breaks its floor, every swap goes back and the layout leaves the stage as it came.
revert
if {[llength [all_breaking]]} {
  puts "power recovery: [llength [all_breaking]] endpoints still break, every swap back"
  give_back all
}

# REPORT
set after [figures]
proc kind {instance} {
  set cell [get_cells $instance]
  if {[get_property [get_property $cell liberty_cell] is_sequential]} {
    return register
  }
  if {[regexp {^(BUF|HB)} [get_property $cell ref_name]]} {
    return buffer
  }
  return logic
}
set kinds {}
dict for {instance old} $swapped {
  dict incr kinds "[kind $instance] [regsub {^.*_} $old {}]"
}
set left [all_breaking]

set report [open $report_file w]
puts $report [format "endpoint %d of clk %.1f ps, setup floor %.1f ps, hold floor %.1f ps" \
  $::env(POWER_RANKED_ENDPOINTS) $ranked_slack $setup_floor $hold_floor]
puts $report "before: $before"
puts $report "after: $after"
puts $report "swapped [dict size $swapped], given back [dict size $reverted], of [llength $candidates] candidates"
puts $report "swapped by kind: $kinds"
puts $report "skipped: $skipped"
foreach line $passes {
  puts $report "pass $line"
}
puts $report "endpoints that break the floors: [llength $left]"
foreach path $left {
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $report [format "  %s %.1f ps" $endpoint [get_property $path slack]]
}
close $report

set table [open $::env(REPORTS_DIR)/5_5_power_cells.tsv w]
puts $table "instance\tbefore\tafter"
dict for {instance old} $swapped {
  puts $table "$instance\t$old\t[regsub {_(L|SL)$} $old _R]"
}
close $table

if {[llength $left]} {
  puts "power recovery: [llength $left] endpoints break the floors"
  exit 1
}
if {[rule_violations] > $rules_before} {
  puts "power recovery: [rule_violations] slew and capacitance violations, [set rules_before] before"
  exit 1
}
orfs_write_db $::env(RESULTS_DIR)/5_5_power.odb
