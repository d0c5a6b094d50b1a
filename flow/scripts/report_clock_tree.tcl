# SETTINGS
foreach name {LIB_FILES SDC_FILE CORNER REPORT_FILE PORT_SPREAD_PCT PORT_SPREAD_PS} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "clock tree: $name is not set"
  }
}

# LAYOUT
if { [info exists ::env(ODB_FILE)] && $::env(ODB_FILE) != "" } {
  read_db $::env(ODB_FILE)
  set layout $::env(ODB_FILE)
} elseif { [info exists ::env(DEF_FILE)] && $::env(DEF_FILE) != "" } {
  if { ![info exists ::env(LEF_FILES)] || $::env(LEF_FILES) == "" } {
    error "clock tree: LEF_FILES is not set"
  }
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
  set layout $::env(DEF_FILE)
} else {
  error "clock tree: neither ODB_FILE nor DEF_FILE is set"
}
# One corner a session, since the worst arrival at a pin is taken over every loaded corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
if { [info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) != "" } {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted $::env(SPEF_FILE)"
} elseif { [info exists ::env(RC_TCL)] && $::env(RC_TCL) != "" } {
  source $::env(RC_TCL)
  estimate_parasitics -placement
  set parasitics "placement estimate, $::env(RC_TCL)"
} else {
  error "clock tree: give SPEF_FILE or RC_TCL for the parasitics"
}
sta::find_timing

# MACRO MASTERS
set macro_masters [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] } {
      dict set macro_masters [$master getName] 1
    }
  }
}

# PORT REGISTERS
# Registers that a data input reaches or that reach an output without another register between
proc kept_ports { ports patterns } {
  set kept {}
  foreach port $ports {
    set excluded 0
    foreach pattern $patterns {
      if { [string match $pattern [get_full_name $port]] } {
        set excluded 1
      }
    }
    if { !$excluded } {
      lappend kept $port
    }
  }
  return $kept
}

set port_exclude [expr {[info exists ::env(PORT_EXCLUDE)] ? $::env(PORT_EXCLUDE) : ""}]
set inputs [kept_ports [all_inputs -no_clocks] $port_exclude]
set outputs [kept_ports [all_outputs] $port_exclude]
set port_instances [dict create]
if { [llength $inputs] > 0 } {
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if { ![$pin is_top_level_port] } {
      dict set port_instances [get_full_name [$pin instance]] 1
    }
  }
}
if { [llength $outputs] > 0 } {
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if { ![$pin is_top_level_port] } {
      dict set port_instances [get_full_name [$pin instance]] 1
    }
  }
}

proc summary { values } {
  set count [llength $values]
  if { $count == 0 } {
    return [list 0 "-" "-" "-" "-"]
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set minimum [tcl::mathfunc::min {*}$values]
  set maximum [tcl::mathfunc::max {*}$values]
  return [list $count [format %.1f $minimum] [format %.1f [expr {$sum / $count}]] [format %.1f $maximum] \
    [format %.1f [expr {$maximum - $minimum}]]]
}

# ARRIVALS
# Late arrivals with the constraints' derates, less the time of the active clock edge, in ps
set lines {}
set failures {}
lappend lines "clock tree figures, corner $::env(CORNER)"
lappend lines "layout $layout"
lappend lines "parasitics $parasitics"
lappend lines "late arrivals at the active edge, ps"
lappend lines ""
lappend lines [format "%-6s %-15s %7s %8s %8s %8s %8s" clock sinks count min mean max skew]

set clock_names [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "clk pclk"}]
set stopped_pattern [expr {[info exists ::env(STOPPED_CLOCK_PATTERN)] ? $::env(STOPPED_CLOCK_PATTERN) : ""}]
set stopped 0
foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  if { $clock == "" } {
    lappend failures "clock $clock_name is not defined"
    continue
  }
  set period_ps [expr {[$clock period] * 1e12}]
  lassign [$clock waveform] rise_time fall_time

  set register_latencies {}
  set macro_latencies {}
  set port_latencies {}
  set port_names {}
  foreach edge {rise fall} {
    set edge_ps [expr {($edge == "rise" ? $rise_time : $fall_time) * 1e12}]
    foreach pin [all_registers -${edge}_clock $clock_name -clock_pins] {
      set vertex [lindex [$pin vertices] 0]
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if { $path == "NULL" } {
        # Registers named by STOPPED_CLOCK_PATTERN may have their clock held by a closed gate
        if { $stopped_pattern != "" && [string match $stopped_pattern [get_full_name [$pin instance]]] \
               && [sta::pin_sim_logic_value $pin] in {0 1} } {
          incr stopped
          continue
        }
        lappend failures "clock $clock_name has no arrival at [get_full_name $pin]"
        continue
      }
      set latency [expr {[$path arrival] * 1e12 - $edge_ps}]
      set instance [$pin instance]
      if { [dict exists $macro_masters [get_property $instance ref_name]] } {
        lappend macro_latencies $latency
      } else {
        lappend register_latencies $latency
        if { [dict exists $port_instances [get_full_name $instance]] } {
          lappend port_latencies $latency
          lappend port_names [get_full_name $pin]
        }
      }
    }
  }

  set registers [summary $register_latencies]
  set macros [summary $macro_latencies]
  set ports [summary $port_latencies]
  lappend lines [format "%-6s %-15s %7s %8s %8s %8s %8s" $clock_name registers {*}$registers]
  lappend lines [format "%-6s %-15s %7s %8s %8s %8s %8s" $clock_name macros {*}$macros]
  lappend lines [format "%-6s %-15s %7s %8s %8s %8s %8s" $clock_name port_registers {*}$ports]

  if { [llength $register_latencies] + [llength $macro_latencies] == 0 } {
    lappend failures "clock $clock_name has no register or macro sinks"
    continue
  }
  if { [info exists ::env(MAX_SKEW_PS)] && $::env(MAX_SKEW_PS) != "" && [lindex $registers 0] > 0
       && [lindex $registers 4] > $::env(MAX_SKEW_PS) } {
    lappend failures "clock $clock_name register skew [lindex $registers 4] ps over $::env(MAX_SKEW_PS) ps"
  }
  if { [info exists ::env(MAX_MACRO_SKEW_PS)] && $::env(MAX_MACRO_SKEW_PS) != "" && [lindex $macros 0] > 0
       && [lindex $macros 4] > $::env(MAX_MACRO_SKEW_PS) } {
    lappend failures "clock $clock_name macro skew [lindex $macros 4] ps over $::env(MAX_MACRO_SKEW_PS) ps"
  }

  # Port registers stay within the larger of the two bounds around the mean register arrival
  if { [llength $port_latencies] > 0 && [llength $register_latencies] > 0 } {
    set mean [lindex $registers 2]
    set bound [expr {max($::env(PORT_SPREAD_PCT) / 100.0 * $period_ps, double($::env(PORT_SPREAD_PS)))}]
    set worst 0.0
    set worst_pin ""
    foreach latency $port_latencies name $port_names {
      if { abs($latency - $mean) > $worst } {
        set worst [expr {abs($latency - $mean)}]
        set worst_pin $name
      }
    }
    lappend lines [format "%-6s port registers within %.1f ps of the mean %s ps (bound %.1f ps, %s)" \
      $clock_name $worst $mean $bound $worst_pin]
    if { $worst > $bound } {
      lappend failures [format "clock %s port register %s is %.1f ps from the mean, over %.1f ps" \
        $clock_name $worst_pin $worst $bound]
    }
  }
}

# REPORT
lappend lines ""
if { $stopped } {
  lappend lines "$stopped registers of $stopped_pattern with the clock held by a closed gate, left out"
}
foreach failure $failures {
  lappend lines "FAIL $failure"
}
lappend lines [expr {[llength $failures] == 0 ? "clock tree: PASS" : "clock tree: FAIL"}]
file mkdir [file dirname $::env(REPORT_FILE)]
set handle [open $::env(REPORT_FILE) w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
if { [llength $failures] > 0 } {
  exit 1
}
