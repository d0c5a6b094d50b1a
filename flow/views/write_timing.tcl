# SETTINGS
foreach name {ODB_FILE LIB_FILES RCX_RULES SDC_FILE CORNER SPEF_FILE MODEL_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "views: $name is not set"
  }
}
if { [info exists ::env(SCAN_EN_FREE)] } {
  error "views: SCAN_EN_FREE is set, which leaves scan_en free in the functional constraints"
}

# LAYOUT AND ONE CORNER
# One corner a session, since with several loaded the fast model takes the slow clock to output
read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# PARASITICS
# The flow's extraction rules for the kit hold one set, so every corner gets the same parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name cfr_$::env(CORNER) -cell_name cfr $::env(MODEL_FILE)
