foreach name {LEF_FILES DEF_FILE OUTPUT_ODB} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    error "metal database: $name is not set"
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
puts "metal database: [llength [$block getInsts]] cells, [llength [$block getNets]] nets from $::env(DEF_FILE)"
write_db $::env(OUTPUT_ODB)
