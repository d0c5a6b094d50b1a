source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/eco/fill.tcl
set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/eco_4_repair.rpt
set spef_file $::env(RESULTS_DIR)/eco_4_repair.spef
set setup_margin $::env(ECO_REPAIR_SETUP_MARGIN)

# EXTRACTION
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef_file
  }
}

proc measure {} {
  extract
  set figures {}
  foreach name $::env(CORNERS) {
    dict set figures "setup $name" [format %.1f [worst_slack -max -corner $name]]
    dict set figures "hold $name" [format %.1f [worst_slack -min -corner $name]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

proc failing {figures} {
  set found {}
  dict for {name value} $figures {
    switch -glob $name {
      "setup *" { if {$value < $::setup_margin} { lappend found $name } }
      "hold *" { if {$value < 0} { lappend found $name } }
      default { if {$value > 0} { lappend found $name } }
    }
  }
  return $found
}

# Start cells stay as they are: the repair may size and buffer only the change's own cells and nets
set start {}
foreach inst [$block getInsts] {
  if { ![eco_is_fill $inst] } {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set new_names {}
set file [open $::env(REGISTERS_FILE)]
foreach name [split [string trim [read $file]] "\n"] {
  dict set new_names $name 1
}
close $file
foreach inst [$block getInsts] {
  if { [string match eco_* [$inst getName]] && ![eco_is_fill $inst] } {
    dict set new_names [$inst getName] 1
  }
}
set held {}
foreach inst [$block getInsts] {
  if { ![eco_is_fill $inst] && ![dict exists $new_names [$inst getName]] } {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set fresh 0
  foreach iterm [$net getITerms] {
    if { [dict exists $new_names [[$iterm getInst] getName]] } {
      set fresh 1
      break
    }
  }
  if { !$fresh } {
    $net setDoNotTouch 1
  }
}

set before [measure]
set failed [failing $before]
set report [open $report_file w]
puts $report "setup margin $setup_margin ps, start cells held: [dict size $held]"
puts $report "before: $before"

# REPAIR
if {![llength $failed]} {
  puts $report "nothing fails: layout unchanged"
} else {
  puts $report "failing: $failed"
  set fills [eco_take_fill]
  repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin 0 \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

  # New cells of the repair take the change's name prefix. Fill goes back wherever no new,
  # moved or resized cell stands.
  set changed {}
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [eco_is_fill $inst] } {
      continue
    }
    if { ![dict exists $start $name] } {
      $inst rename eco_repair_$count
      incr count
      lappend changed $inst
      continue
    }
    lassign [dict get $start $name] master x y
    if { $master ne [[$inst getMaster] getName] || [list $x $y] ne [$inst getLocation] } {
      lappend changed $inst
      if { ![dict exists $new_names $name] } {
        puts $report "start cell changed: $name $master at $x $y -> [[$inst getMaster] getName] at [$inst getLocation]"
      }
    }
  }
  set removed [eco_return_fill $fills eco_repair_fill_ $::env(FILL_CELLS) $changed]
  puts $report "repair cells added: $count, fill cells removed: [llength $removed]"
  set file [open $::env(REMOVED_FILL_FILE) a]
  puts $file [join $removed "\n"]
  close $file
  check_placement
  global_connect
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" } {
    $net setDoNotTouch 0
  }
}
set after [measure]
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_4_repair_drc.rpt
puts $report "after: $after"
puts $report "wiring faults: [check_wiring]"
puts $report "still failing: [failing $after]"
close $report
report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 50 >> $report_file
report_check_types -violators -max_delay -min_delay -max_count 50 >> $report_file
orfs_write_db $::env(RESULTS_DIR)/eco_4_repair.odb
