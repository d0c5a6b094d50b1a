source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(INPUT_STAGE).odb 5_route.sdc
set_propagated_clock [all_clocks]
source flow/eco/fill.tcl
set block [ord::get_db_block]
set stage $::env(OUTPUT_STAGE)
set report_file $::env(REPORTS_DIR)/$stage.rpt
set spef_file $::env(RESULTS_DIR)/$stage.spef
set setup_margin $::env(ECO_REPAIR_SETUP_MARGIN)

# THE ECO'S OWN CELLS
# The change's cells carry its prefixes, and new registers keep the names of the changed RTL
set new_names {}
set file [open $::env(REGISTERS_FILE)]
foreach name [split [string trim [read $file]] "\n"] {
  dict set new_names $name 1
}
close $file
foreach inst [$block getInsts] {
  if { [regexp {^(eco_|revision_|spare_)} [$inst getName]] && ![eco_is_fill $inst] } {
    dict set new_names [$inst getName] 1
  }
}

# Outputs of the new cells, and the pins that the spares stage listed (scan inputs that a spare
# flop drives, and the spare flops' own), bound the paths that the repair is judged on
set through {}
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
      lappend through [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
}
set endpoints {}
if { [info exists ::env(ENDPOINTS_FILE)] } {
  set file [open $::env(ENDPOINTS_FILE)]
  foreach name [split [string trim [read $file]] "\n"] {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      error "eco repair: endpoint $name is not in the design"
    }
    lappend endpoints $pin
  }
  close $file
}
if { ![llength $through] && ![llength $endpoints] } {
  error "eco repair: no new cell drives a net and no endpoint is listed"
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef_file
  }
}

# Worst slack of the change's own paths at one corner, in ps, the flow's unit
proc own_slack { corner delay } {
  set worst ""
  set searches {}
  if { [llength $::through] } {
    lappend searches [list -through $::through]
  }
  if { [llength $::endpoints] } {
    lappend searches [list -to $::endpoints]
  }
  foreach search $searches {
    foreach path [find_timing_paths {*}$search -corner $corner -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
  }
  if { $worst == "" } {
    error "eco repair: no timed path through the change's cells at $corner ($delay)"
  }
  return [format %.1f $worst]
}

proc measure {} {
  extract
  set figures {}
  foreach name $::env(CORNERS) {
    dict set figures "own setup $name" [own_slack $name max]
    dict set figures "own hold $name" [own_slack $name min]
    dict set figures "setup $name" [format %.1f [worst_slack -max -corner $name]]
    dict set figures "hold $name" [format %.1f [worst_slack -min -corner $name]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

# The change's own paths aim for the setup margin; the design as a whole must not fail
proc failing {figures} {
  set found {}
  dict for {name value} $figures {
    switch -glob $name {
      "own setup *" { if {$value < $::setup_margin} { lappend found $name } }
      "own hold *" -
      "setup *" -
      "hold *" { if {$value < 0} { lappend found $name } }
      default { if {$value > 0} { lappend found $name } }
    }
  }
  return $found
}

# Start cells stay as they are: the repair may size and buffer only the change's own cells and
# nets. Spare cells keep their place and size too, since the spares' list names their masters.
# Cells and nets that were dont_touch before keep it afterwards.
set start {}
set held {}
set kept_cells {}
foreach inst [$block getInsts] {
  if { [eco_is_fill $inst] } {
    continue
  }
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if { [$inst isDoNotTouch] } {
    dict set kept_cells [$inst getName] 1
  }
  if { ![dict exists $new_names [$inst getName]] || [string match spare_* [$inst getName]] } {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  if { [$net isDoNotTouch] } {
    dict set kept_nets [$net getName] 1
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
puts $report "setup margin $setup_margin ps on the change's own paths, new cells: [dict size $new_names], endpoints listed: [llength $endpoints], start and spare cells held: [dict size $held]"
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
  set start_changed {}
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
      if { [dict exists $held $name] } {
        lappend start_changed "$name $master at $x $y -> [[$inst getMaster] getName] at [$inst getLocation]"
      } else {
        puts $report "new cell resized or moved: $name $master at $x $y -> [[$inst getMaster] getName] at [$inst getLocation]"
      }
    }
  }
  foreach line $start_changed {
    puts $report "held cell changed: $line"
  }
  set removed [eco_return_fill $fills eco_repair_fill_ $::env(FILL_CELLS) $changed]
  puts $report "repair cells added: $count, fill cells removed: [llength $removed]"
  set file [open $::env(REMOVED_FILL_FILE) a]
  puts $file [join $removed "\n"]
  close $file
  check_placement
  global_connect
  if { [llength $start_changed] } {
    close $report
    error "eco repair: [llength $start_changed] start or spare cells were resized or moved"
  }
}

foreach inst [$block getInsts] {
  $inst setDoNotTouch [dict exists $kept_cells [$inst getName]]
}
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" } {
    $net setDoNotTouch [dict exists $kept_nets [$net getName]]
  }
}
set after [measure]
drt::check_drc -output_file $::env(REPORTS_DIR)/${stage}_drc.rpt
puts $report "after: $after"
puts $report "wiring faults: [check_wiring]"
puts $report "still failing: [failing $after]"
close $report
report_checks -through $through -path_delay max -format end -group_path_count 10 >> $report_file
report_checks -through $through -path_delay min -format end -group_path_count 10 >> $report_file
report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 50 >> $report_file
report_check_types -violators -max_delay -min_delay -max_count 50 >> $report_file
orfs_write_db $::env(RESULTS_DIR)/$stage.odb
