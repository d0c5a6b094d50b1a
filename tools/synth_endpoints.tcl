# LIBRARIES
foreach library [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(NUM_CORES)

# DESIGN
# The synthesized netlist is timed as it stands, by the same layout estimate as in synthesis.
# The constraints are the functional mode's as written, without the synthesis margin.
set_layout_estimate -figures {latency 0}
if {[info exists ::env(SYNTH_FLOORPLAN_DEF)] && $::env(SYNTH_FLOORPLAN_DEF) ne ""} {
  read_def $::env(SYNTH_FLOORPLAN_DEF)
}
if {[info exists ::env(SCAN_EN_FREE)]} {
  unset ::env(SCAN_EN_FREE)
}
read_verilog $::env(SYNTH_NETLIST)
link_design -as_written $::env(DESIGN_NAME)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
read_sdc -read_dir /opt/signoff $::env(PORT_PADDING_TCL)

# ENDPOINTS
# One line "slack_ps clock endpoint startpoint" for the worst path to each endpoint of each clock
set out [open $::env(SLACKS_FILE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set report $::env(SLACKS_FILE).$name
  report_checks -to $clock -group_path_count 100000000 -format end -digits 3 > $report
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^Endpoint (\S+), slack (\S+), from (\S+)$} $line -> endpoint slack start]} {
      puts $out [format "%s\t%s\t%s\t%s" $slack $name $endpoint $start]
    } elseif {$line ne ""} {
      error "unparsed line in $report: $line"
    }
  }
  close $file
  file delete $report
}
close $out
