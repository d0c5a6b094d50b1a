# LIBRARIES
# The slow corner's cells come first, since the first library sets the units; the macros follow.
foreach library [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(SYNTH_DONT_USE_CELLS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_thread_count $::env(NUM_CORES)

# DESIGN RULES
# Registers keep their names and polarity for the equivalence and RTL checks, and the
# units stay apart in the netlist's names so that cells can be counted by unit.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# FLOORPLAN
# The rough placement behind the wire estimate is made in the die, round the macros and
# towards the pins. Without the floorplan the wide reductions' wires came out shorter than placed.
if {[info exists ::env(SYNTH_FLOORPLAN_DEF)] && $::env(SYNTH_FLOORPLAN_DEF) ne ""} {
  read_def $::env(SYNTH_FLOORPLAN_DEF)
}

# DESIGN
# Port budgets count from the registers' mean clock arrival, so the depth of the clock
# tree counts at no port.
set_layout_estimate -figures {latency 0}
read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
read_sdc -read_dir /opt/signoff $::env(PORT_PADDING_TCL)

# SETUP MARGIN
# The written margin of the flow's settings, on top of the constraints' own uncertainty
set margin $::env(SYNTH_SETUP_MARGIN)
set_clock_uncertainty -setup [expr {20 + $margin}] [get_clocks clk]
synthesize -effort $::env(SYNTH_EFFORT)

# RESULTS
write_netlist -flat -paths $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt

# CELLS BY UNIT
# A cell belongs to the top-level instance that begins its name, and its threshold
# flavour ends the name of its library cell.
set counts {}
set areas {}
set flavours {}
set total 0
set total_area 0.0
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set unit [expr {[string first / $name] > 0 ? [lindex [split $name /] 0] : "(top)"}]
  set area [get_property $cell area]
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [get_property $cell ref_name] -> flavour]} {
    set flavour macro
  }
  dict incr counts $unit
  dict incr flavours $flavour
  dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
  incr total
  set total_area [expr {$total_area + $area}]
}

set file [open $reports/synth_units.txt w]
puts $file [format "%-20s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $counts]] {
  puts $file [format "%-20s %8d %10.1f" $unit [dict get $counts $unit] [dict get $areas $unit]]
}
puts $file [format "%-20s %8d %10.1f" total $total $total_area]
puts $file ""
puts $file [format "%-20s %8s %10s" flavour cells share_pct]
foreach flavour [lsort [dict keys $flavours]] {
  puts $file [format "%-20s %8d %10.1f" $flavour [dict get $flavours $flavour] [expr {100.0 * [dict get $flavours $flavour] / $total}]]
}
close $file
