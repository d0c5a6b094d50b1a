# SETTINGS
foreach name {ODB_FILE SPEF_FILE LIB_FILES SDC_FILE CORNER CHAINS_FILE TABLE_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "spare shift: $name is not set"
  }
}

# LAYOUT, CORNER AND MODE
# One corner a session, in the shift mode's own constraints
read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# SCAN INPUTS
# Every spare flop's scan input, and that of each start flop after a run of spare flops in the
# chains' shift order
set block [ord::get_db_block]
set pins {}
set file [open $::env(CHAINS_FILE)]
set previous ""
while { [gets $file line] >= 0 } {
  if { [regexp {^chain } $line] } {
    set previous ""
    continue
  }
  set name [string trim $line]
  if { $name == "" } {
    continue
  }
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "spare shift: $name of $::env(CHAINS_FILE) is not in the layout"
  }
  if { [string match spare_* [$inst getName]] || [string match spare_* $previous] } {
    lappend pins [sta::db_to_sta_pin [$inst findITerm SI]]
  }
  set previous [$inst getName]
}
close $file
if { [llength $pins] == 0 } {
  error "spare shift: no spare flop in $::env(CHAINS_FILE)"
}

# SLACK
# A scan input that no clocked path reaches fails, as a negative slack does
set table [open $::env(TABLE_FILE) w]
puts $table [join {corner pin setup_ps hold_ps} "\t"]
set failed 0
set worst_setup ""
set worst_hold ""
foreach pin $pins {
  set name [get_full_name $pin]
  set slacks {}
  foreach kind {max min} {
    set ends [find_timing_paths -to $pin -path_delay $kind -group_path_count 1]
    if { [llength $ends] == 0 } {
      lappend slacks ""
      continue
    }
    lappend slacks [get_property [lindex $ends 0] slack]
  }
  lassign $slacks setup hold
  puts $table [join [list $::env(CORNER) $name [expr {$setup == "" ? "none" : [format %.1f $setup]}] \
    [expr {$hold == "" ? "none" : [format %.1f $hold]}]] "\t"]
  if { $setup == "" || $hold == "" || $setup < 0 || $hold < 0 } {
    incr failed
    if { $failed <= 5 } {
      puts "spare shift: FAIL $name setup [expr {$setup == "" ? "none" : [format %.1f $setup]}] hold [expr {$hold == "" ? "none" : [format %.1f $hold]}] ps"
    }
    continue
  }
  set worst_setup [expr {$worst_setup == "" ? $setup : min($worst_setup, $setup)}]
  set worst_hold [expr {$worst_hold == "" ? $hold : min($worst_hold, $hold)}]
}
close $table
if { $failed } {
  puts "spare shift: FAIL $failed of [llength $pins] spare scan inputs at $::env(CORNER) lack a timed path or miss"
  exit 1
}
puts [format "spare shift: PASS %d spare scan inputs at %s, worst setup %.1f ps, worst hold %.1f ps" \
  [llength $pins] $::env(CORNER) $worst_setup $worst_hold]
