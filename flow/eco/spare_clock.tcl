# SETTINGS
foreach name {ODB_FILE SPEF_FILE LIB_FILES SDC_FILE CORNER RADIUS_UM ARRIVALS_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "spare clock: $name is not set"
  }
}

# LAYOUT AND CORNER
read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# CONSTRAINTS
# The spare clock gates' functional enable is tied low and functional mode holds scan_en low, so no
# clock reaches the spare flops there. scan_en is held high instead, as in shift, which is also how
# a used spare flop is clocked once its gate's enable moves to a high net. The RTL's clock gates
# pass the clock in both modes through the same arc, so their flops arrive as in functional mode.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(SPEF_FILE)
sta::find_timing

# SPARE FLOPS AND THEIR NEIGHBOURS
# SPARE_PATTERN names other flops as spares, to rehearse the measurement on a layout without any.
# Centres are in doubled database units, so that they stay integers.
set spare_pattern [expr {[info exists ::env(SPARE_PATTERN)] && $::env(SPARE_PATTERN) != "" \
  ? $::env(SPARE_PATTERN) : "spare_*"}]
set block [ord::get_db_block]
set radius [expr {2 * round($::env(RADIUS_UM) * [$block getDbUnitsPerMicron])}]
set spares {}
set centres [dict create]
set buckets [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set name [get_full_name $cell]
  set instance [$block findInst $name]
  if { $instance == "NULL" } {
    error "spare clock: register $name is not in the layout"
  }
  set box [$instance getBBox]
  set x [expr {[$box xMin] + [$box xMax]}]
  set y [expr {[$box yMin] + [$box yMax]}]
  dict set centres $name [list $x $y]
  dict lappend buckets [list [expr {$x / $radius}] [expr {$y / $radius}]] $name
  if { [string match $spare_pattern $name] } {
    lappend spares $name
  }
}

set roles [dict create]
foreach name $spares {
  dict set roles $name spare
}
foreach name $spares {
  lassign [dict get $centres $name] x y
  set column [expr {$x / $radius}]
  set row [expr {$y / $radius}]
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      set key [list [expr {$column + $i}] [expr {$row + $j}]]
      if { ![dict exists $buckets $key] } {
        continue
      }
      foreach other [dict get $buckets $key] {
        if { [dict exists $roles $other] } {
          continue
        }
        lassign [dict get $centres $other] ox oy
        if { ($ox - $x) * ($ox - $x) + ($oy - $y) * ($oy - $y) <= $radius * $radius } {
          dict set roles $other neighbour
        }
      }
    }
  }
}

# ARRIVALS
# Late arrival at the clock pin less the time of the active edge, in ps
set arrivals [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lassign [$clock waveform] rise_time fall_time
  foreach edge {rise fall} {
    set edge_ps [expr {($edge == "rise" ? $rise_time : $fall_time) * 1e12}]
    foreach pin [all_registers -${edge}_clock $clock_name -clock_pins -edge_triggered] {
      set name [get_full_name [$pin instance]]
      if { ![dict exists $roles $name] } {
        continue
      }
      set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
      if { $path == "NULL" } {
        continue
      }
      dict set arrivals $name [list [get_property $pin lib_pin_name] $clock_name \
        [format %.2f [expr {[$path arrival] * 1e12 - $edge_ps}]]]
    }
  }
}

# TABLE
file mkdir [file dirname $::env(ARRIVALS_FILE)]
set handle [open $::env(ARRIVALS_FILE) w]
puts $handle "# corner $::env(CORNER), layout $::env(ODB_FILE), parasitics $::env(SPEF_FILE)"
puts $handle "# late arrival less the active edge, scan_en held at 1 as in shift"
puts $handle [join {instance pin clock arrival_ps role} "\t"]
set missing 0
foreach name [lsort [dict keys $roles]] {
  if { [dict exists $arrivals $name] } {
    puts $handle [join [list $name {*}[dict get $arrivals $name] [dict get $roles $name]] "\t"]
  } else {
    puts $handle [join [list $name - - none [dict get $roles $name]] "\t"]
    incr missing
  }
}
close $handle
puts "spare clock: [llength $spares] spare flops and [expr {[dict size $roles] - [llength $spares]}] neighbours\
  within $::env(RADIUS_UM) um, $missing without a clock arrival, written to $::env(ARRIVALS_FILE)"
