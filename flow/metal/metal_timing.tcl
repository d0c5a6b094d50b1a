foreach name {SPEF_FILE SDC_FILE LIB_FILES CORNER CHANGED_NETS_FILE TABLE_FILE PATHS_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "metal timing: $name is not set"
  }
}

# LAYOUT
# One corner a session, since the worst arrival at a pin is taken over every loaded corner
if { [info exists ::env(ODB_FILE)] && $::env(ODB_FILE) != "" } {
  read_db $::env(ODB_FILE)
} elseif { [info exists ::env(DEF_FILE)] && $::env(DEF_FILE) != "" && [info exists ::env(LEF_FILES)] } {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $::env(DEF_FILE)
} else {
  error "metal timing: give ODB_FILE, or DEF_FILE and LEF_FILES"
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $::env(SPEF_FILE)
sta::find_timing

# CHANGED PATHS
# Each changed net's worst setup and hold path. A net of a tie, or of buffers behind one, is
# constant and has none; any other net without a timed path fails.
proc worst_path { net delay } {
  set worst ""
  foreach end [find_timing_paths -through $net -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if { $worst == "" || $slack < [lindex $worst 0] } {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

file delete $::env(PATHS_FILE)
set table [open $::env(TABLE_FILE) w]
puts $table "corner\tnet\tkind\tsetup_ps\thold_ps\tsetup_path\thold_path"
set failures 0
set names [open $::env(CHANGED_NETS_FILE)]
while { [gets $names name] >= 0 } {
  if { $name == "" } {
    continue
  }
  set net [get_nets -quiet $name]
  if { $net == "" } {
    error "metal timing: no net $name in the layout"
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $pins] + [llength $ports] < 2 } {
    puts $table "$::env(CORNER)\t$name\topen\t\t\t\t"
    continue
  }
  if { [llength $driver] == 1 && [sta::pin_sim_logic_value $driver] in {0 1} } {
    puts $table "$::env(CORNER)\t$name\tconstant [sta::pin_sim_logic_value $driver]\t\t\t\t"
    continue
  }
  set setup [worst_path $net max]
  set hold [worst_path $net min]
  if { $setup == "" && $hold == "" } {
    puts "metal timing: MISS $name has no timed path at $::env(CORNER)"
    puts $table "$::env(CORNER)\t$name\tuntimed\t\t\t\t"
    incr failures
    continue
  }
  set row "$::env(CORNER)\t$name\ttimed"
  foreach {label worst} [list setup $setup hold $hold] {
    if { $worst != "" && [lindex $worst 0] < 0 } {
      puts "metal timing: MISS $label through $name at $::env(CORNER): [format %.1f [lindex $worst 0]] ps, [lindex $worst 1] to [lindex $worst 2]"
      incr failures
    }
  }
  append row "\t[expr { $setup == "" ? "" : [format %.1f [lindex $setup 0]] }]"
  append row "\t[expr { $hold == "" ? "" : [format %.1f [lindex $hold 0]] }]"
  append row "\t[lrange $setup 1 2]\t[lrange $hold 1 2]"
  puts $table $row
  report_checks -through $net -path_delay max -format full_clock -fields {slew capacitance net} -digits 1 >> $::env(PATHS_FILE)
  report_checks -through $net -path_delay min -format full_clock -fields {slew capacitance net} -digits 1 >> $::env(PATHS_FILE)
}
close $names
close $table
if { $failures } {
  error "metal timing: $failures misses at $::env(CORNER)"
}
puts "metal timing: every changed path meets setup and hold at $::env(CORNER)"
