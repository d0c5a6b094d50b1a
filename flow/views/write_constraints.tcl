# SETTINGS
foreach name {ODB_FILE LIB_FILES SPEF_FILE SDC_FILE OUTPUT_SDC_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "views: $name is not set"
  }
}
if { [info exists ::env(SCAN_EN_FREE)] } {
  error "views: SCAN_EN_FREE is set, which leaves scan_en free in the functional constraints"
}

# LAYOUT, CORNER AND PARASITICS
read_db $::env(ODB_FILE)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(SPEF_FILE)

# MODE CONSTRAINTS
# The port delays are written against the register that is nearest the mean clock arrival in
# this corner, as the block's sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -digits 4 $::env(OUTPUT_SDC_FILE)
