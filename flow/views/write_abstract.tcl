# SETTINGS
foreach name {ODB_FILE RAW_LEF_FILE NETLIST_FILE PG_NETLIST_FILE} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "views: $name is not set"
  }
}

# LAYOUT
read_db $::env(ODB_FILE)

# ABSTRACT
# The writer obstructs every layer over the bounding box, notch included. abstract_lef.py then
# cuts the obstructions to the L-shaped die.
write_abstract_lef -bloat_occupied_layers $::env(RAW_LEF_FILE)

# NETLISTS
# Cells with supply pins only (taps, fill and decap) stay out of the logical netlist.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set supplies_only 1
    foreach term [$master getMTerms] {
      if { [$term getSigType] ni {POWER GROUND} } {
        set supplies_only 0
      }
    }
    if { $supplies_only } {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(NETLIST_FILE)
write_verilog -include_pwr_gnd $::env(PG_NETLIST_FILE)
