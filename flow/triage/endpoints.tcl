# SETUP ENDPOINTS OF A SAVED STAGE
# Reads ODB_FILE with the slow corner and the functional constraints, and writes the
# worst path to each of the worst endpoints of clk as "slack start end" lines.
foreach library [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $library
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set out [open $::env(REPORT_FILE) w]
foreach path [find_timing_paths -path_group clk -sort_by_slack -group_path_count $::env(ENDPOINTS) -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts $out [format "%.1f %s %s" [expr {$slack}] $start $end]
}
close $out
