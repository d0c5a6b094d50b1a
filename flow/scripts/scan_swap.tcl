# SCAN FLOP SWAP
# Each DFF[HL]QNxN becomes SDF[HL]xN, which keeps D, CLK and QN and adds SE and SI.
# The masters differ in pin count, so every flop is rebuilt under its own name.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL" } {
  error "scan swap: no net on port scan_en"
}
set scan_enable [$scan_enable_port getNet]

set swapped 0
set already 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if { [regexp {^SDF[HL]x[1-4]_} $master_name] } {
    incr already
    continue
  }
  if { ![regexp {^(DFF|DHL|DLL)} $master_name] } {
    continue
  }
  if { ![regexp {^DFF([HL])QNx([1-3])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix] } {
    error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }

  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if { $twin == "NULL" } {
    error "scan swap: SDF${edge}x${drive}_$suffix is not in the loaded libraries"
  }

  set name [$inst getName]
  set module [$inst getModule]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$iterm isSpecial] && [$net getSigType] == "SIGNAL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  if { $module == "NULL" || $module == [$block getTopModule] } {
    set scan_flop [odb::dbInst_create $block $twin $name]
  } else {
    set scan_flop [odb::dbInst_create $block $twin $name 0 $module]
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops swapped to scan flops, $already already scan flops"
