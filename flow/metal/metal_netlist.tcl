# The base release's netlist for sign-off's equivalence with a metal change's edits, made as the
# routing session makes them on the layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc find_pin { line instance pin } {
  set inst [$::block findInst $instance]
  if { $inst == "NULL" } {
    error "metal netlist: line $line: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    error "metal netlist: line $line: $instance has no pin $pin"
  }
  return $iterm
}

set count 0
set edits [open $::env(EDITS_FILE)]
while { [gets $edits row] >= 0 } {
  lassign [split $row "\t"] line kind instance pin target target_pin
  set iterm [find_pin $line $instance $pin]
  if { $kind == "disconnect" } {
    if { [$iterm getNet] == "NULL" } {
      error "metal netlist: line $line: $instance/$pin is not connected"
    }
    $iterm disconnect
  } elseif { $kind == "connect_net" } {
    set net [$block findNet $target]
    if { $net == "NULL" } {
      error "metal netlist: line $line: no net $target"
    }
    $iterm connect $net
  } else {
    set driver [find_pin $line $target $target_pin]
    set net [$driver getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "${target}_${target_pin}"]
      $driver connect $net
    }
    $iterm connect $net
  }
  incr count
}
close $edits
write_verilog $::env(OUTPUT_NETLIST)
puts "metal netlist: $count edits on $::env(NETLIST_FILE), written to $::env(OUTPUT_NETLIST)"
