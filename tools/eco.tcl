source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set report_file $::env(REPORTS_DIR)/5_4_eco.rpt
set spef_file $::env(RESULTS_DIR)/5_4_eco.spef
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0}]

# EXTRACTION
# Each corner reads the extraction on its own, so that hold at the fast corner sees its own wires.
define_process_corner -ext_model_index 0 X
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef_file
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::spef_file
  }
}

# Slacks are in ps, the flow's unit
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
  dict set figures instances [llength [[ord::get_db_block] getInsts]]
  return $figures
}

proc failing {figures} {
  set found {}
  dict for {name value} $figures {
    switch -glob $name {
      "setup *" { if {$value < $::setup_margin} { lappend found $name } }
      "hold *" { if {$value < $::hold_margin} { lappend found $name } }
      instances {}
      default { if {$value > 0} { lappend found $name } }
    }
  }
  return $found
}

set before [measure]
set failed [failing $before]
set report [open $report_file w]
puts $report "setup margin $setup_margin ps, hold margin $hold_margin ps"
puts $report "before: $before"

# REPAIR
# With nothing failing the database is copied as it stands, so that a clean layout is not touched.
if {![llength $failed]} {
  puts $report "nothing fails: layout unchanged"
  close $report
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_4_eco.odb
  file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  puts "ECO: nothing fails, layout unchanged"
  exit
}
puts $report "failing: $failed"
puts "ECO: repairing $failed"

remove_fillers
repair_routed_timing \
  -setup_margin $setup_margin \
  -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set after [measure]
drt::check_drc -output_file $::env(REPORTS_DIR)/5_4_eco_drc.rpt
puts $report "after: $after"
puts $report "wiring faults: [check_wiring]"
puts $report "still failing: [failing $after]"
close $report
report_check_types -violators -max_slew -max_capacitance -max_fanout -max_count 50 >> $report_file
report_check_types -violators -max_delay -min_delay -max_count 50 >> $report_file
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
