read_db $::env(START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# NEW CELLS
# The new registers and their copied cones, with their leaves on the start layout's nets, and
# the rebuilt registers' cones, whose old cells are swept
set start_count [llength [$block getInsts]]
source $::env(EDITS_FILE)

# A start net that lost a pin still has its driver and a load, or the sweep missed a cell
foreach name $eco_rewired {
  set net [$block findNet $name]
  if { $net == "NULL" } {
    error "eco netlist: rewired net $name is not in the database"
  }
  set driven [expr { [llength [$net getBTerms]] > 0 }]
  set loaded [expr { [llength [$net getBTerms]] > 0 }]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driven 1
    } else {
      set loaded 1
    }
  }
  if { !$driven || !$loaded } {
    error "eco netlist: rewired net $name is left without a driver or a load"
  }
}

# Registers by their name without synthesis's kind suffix
set by_base {}
foreach inst [$block getInsts] {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {} base
  dict set by_base $base $inst
}

proc eco_register { base } {
  if { ![dict exists $::by_base $base] } {
    error "eco netlist: no register $base"
  }
  return [dict get $::by_base $base]
}

proc eco_cell { master name } {
  set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if { $cell == "NULL" } {
    error "eco netlist: could not create $name"
  }
  return $cell
}

proc eco_net { name } {
  set net [odb::dbNet_create $::block $name]
  if { $net == "NULL" } {
    error "eco netlist: could not create net $name"
  }
  return $net
}

# READ PATH
# A new read word is ORed in front of the response register, whose own multiplexer reads 0
# at the new addresses. The flops give only QN, so each bit takes an inverter ahead of its OR.
# A change without new registers on the read path leaves ECO_READ_OR empty.
lassign [expr { [info exists ::env(ECO_READ_OR)] ? $::env(ECO_READ_OR) : "" }] response read width
if { $width == "" } {
  set width 0
}
for { set bit 0 } { $bit < $width } { incr bit } {
  set target [[eco_register "$response\[$bit\]"] findITerm D]
  set source [[eco_register "$read\[$bit\]"] findITerm QN]
  set old [$target getNet]
  if { $old == "NULL" || [$source getNet] == "NULL" } {
    error "eco netlist: bit $bit of the read path has no net"
  }
  set inverter [eco_cell INVx1_ASAP7_75t_R eco_read_inv_$bit]
  set gate [eco_cell OR2x2_ASAP7_75t_R eco_read_or_$bit]
  set inverted [eco_net eco_read_inv_net_$bit]
  set combined [eco_net eco_read_or_net_$bit]
  [$inverter findITerm A] connect [$source getNet]
  [$inverter findITerm Y] connect $inverted
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect $inverted
  [$gate findITerm Y] connect $combined
  $target disconnect
  $target connect $combined
}

# The response error clears where the new registers answer: QN of the hit flag is its complement
lassign [expr { [info exists ::env(ECO_ERROR_AND)] ? $::env(ECO_ERROR_AND) : "" }] error_register hit
if { $error_register != "" } {
  set target [[eco_register $error_register] findITerm D]
  set old [$target getNet]
  set gate [eco_cell AND2x2_ASAP7_75t_R eco_error_and]
  set combined [eco_net eco_error_and_net]
  [$gate findITerm A] connect $old
  [$gate findITerm B] connect [[[eco_register $hit] findITerm QN] getNet]
  [$gate findITerm Y] connect $combined
  $target disconnect
  $target connect $combined
}

set created 0
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "NONE" } {
    incr created
  }
}
set swept [expr { $start_count + $created - [llength [$block getInsts]] }]
puts "eco netlist: $created unplaced new cells, $swept start cells swept, [llength $eco_rewired] start nets rewired"
set file [open $::env(REWIRED_NETS_FILE) w]
puts $file [join [lsort -unique $eco_rewired] "\n"]
close $file
write_db $::env(OUTPUT_ODB)
