set stage $::env(STAGE)
if {$stage ni {placement clock_tree global_route}} {
  error "unknown stage $stage"
}

foreach library [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIB_FILES)] {
  read_liberty $library
}
read_db $::env(ODB_FILE)
source $::env(LAYER_PARASITICS_FILE)

# Slacks are written in ps
with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units]} {
  error "the time unit is not 1 ps: $units"
}

# PARASITICS
# The constraints are read after the estimate, because their port budgets follow the mean
# clock arrival of the built tree.
proc estimate {stage} {
  switch $stage {
    placement -
    clock_tree {
      estimate_parasitics -placement
    }
    global_route {
      if {![grt::have_routes]} {
        error "$::env(ODB_FILE) holds no global routes"
      }
      estimate_parasitics -global_routing
    }
  }
}
estimate $stage

# CONSTRAINTS
# The flow's saved constraints also time the scan paths, which functional mode does not.
if {[info exists ::env(SCAN_EN_FREE)]} {
  unset ::env(SCAN_EN_FREE)
}
if {$stage in {clock_tree global_route}} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
if {$stage in {placement clock_tree}} {
  set ::env(PORT_PADDING_LAYOUT) 1
  source $::env(PORT_PADDING_TCL)
}
if {$stage in {clock_tree global_route}} {
  set_propagated_clock [all_clocks]
}

# Output loads set by the constraints count only after a new estimate
estimate $stage

# CONSTRAINTS READ
# One SRAM input's path shows the setup uncertainty at the macros' clock pins in the log
report_checks -path_delay max -to [lindex [get_pins -hierarchical {*u_macro/ce_in}] 0] -format full -digits 1

# ENDPOINTS
# One line "slack_ps clock endpoint startpoint" for the worst path to each endpoint
set out [open $::env(SLACKS_FILE) w]
foreach path [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  set clock [get_property $path endpoint_clock]
  set clock_name [expr {$clock eq "" ? "-" : [get_full_name $clock]}]
  puts $out [format "%.3f\t%s\t%s\t%s" [get_property $path slack] $clock_name \
    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $out
