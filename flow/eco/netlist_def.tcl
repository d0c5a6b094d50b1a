# A synthesized netlist as an unplaced DEF, whose net names the ECO's edits can name
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN_NAME)
write_def $::env(DEF_FILE)
puts "netlist def: [llength [[ord::get_db_block] getInsts]] instances of $::env(NETLIST_FILE) in $::env(DEF_FILE)"
