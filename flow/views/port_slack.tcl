# SETTINGS
foreach name {LIB_FILES SDC_FILE SLACKS_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "port slack: $name is not set"
  }
}
if { [info exists ::env(SCAN_EN_FREE)] } {
  error "port slack: SCAN_EN_FREE is set, which leaves scan_en free in the functional constraints"
}

# DESIGN
# The routed block with its parasitics, or the timing model alone under a top that only wires it
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
if { [info exists ::env(ODB_FILE)] && $::env(ODB_FILE) != "" } {
  read_db $::env(ODB_FILE)
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
} elseif { [info exists ::env(NETLIST_FILE)] && $::env(NETLIST_FILE) != "" } {
  if { ![info exists ::env(TOP)] || $::env(TOP) == "" } {
    error "port slack: TOP is not set"
  }
  read_verilog $::env(NETLIST_FILE)
  link_design $::env(TOP)
} else {
  error "port slack: neither ODB_FILE nor NETLIST_FILE is set"
}

# CONSTRAINTS
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PORT SLACK
# One line a port and side with the worst path's other end and its cell, 'none' where no path is timed
set lines {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    if { $direction == "input" } {
      set paths [find_timing_paths -from $port -path_delay $side]
    } else {
      set paths [find_timing_paths -to $port -path_delay $side]
    }
    if { [llength $paths] == 0 } {
      lappend lines "slack\t$name\t$direction\t$side\tnone\t-\t-"
      continue
    }
    set path [lindex $paths 0]
    set far [get_property $path [expr {$direction == "input" ? "endpoint" : "startpoint"}]]
    set cell [expr {[$far is_top_level_port] ? "-" : [get_property [$far instance] ref_name]}]
    lappend lines [format "slack\t%s\t%s\t%s\t%.2f\t%s\t%s" $name $direction $side [get_property $path slack] \
      [get_full_name $far] $cell]
  }
}

# WORST SLACK
foreach side {max min} {
  lappend lines [format "worst\t%s\t%.2f" $side [worst_slack -$side]]
}

# REFERENCE ARRIVALS
# The port delays of the block count from a register's clock pin. Its late and early arrival
# let the model's top start the budgets at the same time.
if { [info exists ::env(WRITTEN_SDC_FILE)] && $::env(WRITTEN_SDC_FILE) != "" } {
  write_sdc -digits 4 $::env(WRITTEN_SDC_FILE)
  set written [open $::env(WRITTEN_SDC_FILE)]
  set references [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} [read $written]]]
  close $written
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin_name
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if { $late == "NULL" || $early == "NULL" } {
      error "port slack: no clock arrival at $pin_name"
    }
    lappend lines [format "reference\t%s\t%.2f\t%.2f" $pin_name [expr {[$late arrival] * 1e12}] \
      [expr {[$early arrival] * 1e12}]]
  }
}

set handle [open $::env(SLACKS_FILE) w]
puts $handle [join $lines "\n"]
close $handle
