# SCAN CHAINS
set block [ord::get_db_block]
set db [ord::get_db]
set ::scan_chain_count 16
set ::scan_port_buffer_master BUFx2_ASAP7_75t_R
set ::scan_enable_fanout 16
set ::scan_band_height [expr {int(10.8 * [$block getDbUnitsPerMicron])}]

proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc scan_master_of { iterm } {
  return [[[$iterm getInst] getMaster] getName]
}

proc scan_is_buffer { master_name } {
  return [regexp {^(BUF|HB|CKBUF)} $master_name]
}

proc scan_is_inverter { master_name } {
  return [regexp {^(INV|CKINV)} $master_name]
}

# Port and polarity behind a clock pin, through buffers, inverters and clock gates
proc scan_clock_root { net } {
  set parity 0
  for { set depth 0 } { $depth < 100 } { incr depth } {
    if { [dict exists $::scan_clock_cache [$net getId]] } {
      lassign [dict get $::scan_clock_cache [$net getId]] port root_parity
      return [list $port [expr {$parity ^ $root_parity}]]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list [$bterm getName] $parity]
      }
    }
    set driver [scan_driver $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [scan_is_buffer $master_name] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [scan_is_inverter $master_name] } {
      set net [[$inst findITerm A] getNet]
      set parity [expr {!$parity}]
    } else {
      return ""
    }
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

proc scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits items {x y weight payload} into count groups of equal weight, cutting across
# the longer side each time
proc scan_partition { items count } {
  if { $count <= 1 || [llength $items] <= 1 } {
    return [list $items]
  }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]

  set total 0
  foreach item $sorted {
    incr total [lindex $item 2]
  }
  set left_count [expr {$count / 2}]
  set target [expr {double($total) * $left_count / $count}]
  set sum 0
  set cut 0
  foreach item $sorted {
    if { $sum + [lindex $item 2] / 2.0 > $target } {
      break
    }
    incr sum [lindex $item 2]
    incr cut
  }
  set cut [expr {min(max($cut, 1), [llength $sorted] - 1)}]
  return [concat \
    [scan_partition [lrange $sorted 0 [expr {$cut - 1}]] $left_count] \
    [scan_partition [lrange $sorted $cut end] [expr {$count - $left_count}]]]
}

# Up the west half of a group in bands, down the east half, so both ends lie low
proc scan_order { items } {
  if { [llength $items] == 0 } {
    return {}
  }
  set xs [lsort -integer [lmap item $items { lindex $item 0 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach item $items {
    lassign $item x y
    set band [expr {$y / $::scan_band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    if { $x < $middle } {
      lappend up [list $band $along $item]
    } else {
      lappend down [list [expr {-$band}] [expr {-$along}] $item]
    }
  }
  set ordered {}
  foreach half [list $up $down] {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend ordered [lindex $entry 2]
    }
  }
  return $ordered
}

# A flop whose output reaches a port through repeaters can't end a chain: scan_out would share its net
proc scan_drives_port { inst } {
  set frontier [list [[$inst findITerm QN] getNet]]
  for { set depth 0 } { $depth < 4 && [llength $frontier] > 0 } { incr depth } {
    set next {}
    foreach net $frontier {
      if { $net == "NULL" } {
        continue
      }
      if { [llength [$net getBTerms]] > 0 } {
        return 1
      }
      foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if { [$iterm isInputSignal] && ([scan_is_buffer $master_name] || [scan_is_inverter $master_name]) } {
          lappend next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

# The chain's last flop also drives logic, so scan_out gets a buffer of its own at the pin
proc scan_port_buffer { bterm net index } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_port_buffer_master]
  if { $master == "NULL" } {
    error "scan stitch: no cell $::scan_port_buffer_master"
  }
  set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc scan_connect { iterm net } {
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc scan_output_net { flop index } {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_chain_${index}_[$flop getId]"]
    $qn connect $net
  }
  return $net
}

# COLLECT FLOPS
set ::scan_clock_cache [dict create]
set domains [dict create]
set first_stages {}
set flop_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    error "scan stitch: [$inst getName] ($master_name) is not a scan flop"
  }
  if { ![regexp {^SDF([HL])x} $master_name -> edge] } {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } {
    error "scan stitch: [$inst getName] has no clock"
  }
  set root [scan_clock_root $clock_net]
  if { $root == "" } {
    error "scan stitch: cannot trace the clock of [$inst getName] to a port"
  }
  dict set ::scan_clock_cache [$clock_net getId] $root
  lassign $root port parity
  set falling [expr {($edge == "L") ^ $parity}]
  set domain "$port [expr {$falling ? {falling} : {rising}}]"
  dict lappend domains $domain $inst
  if { [string match *stage_first* [$inst getName]] } {
    lappend first_stages $inst
  }
  incr flop_count
}
if { $flop_count == 0 } {
  error "scan stitch: no scan flops"
}

# SYNCHRONISER PAIRS
# Each first stage is stitched just ahead of its own second stage, so no chain ends on one
set follower [dict create]
foreach first $first_stages {
  set frontier [list [[$first findITerm QN] getNet]]
  for { set depth 0 } { $depth < 3 && ![dict exists $follower [$first getId]] } { incr depth } {
    set next {}
    foreach net $frontier {
      if { $net == "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if { $pin == "D" && [regexp {^SDF} $master_name] } {
          dict set follower [$first getId] $inst
          break
        }
        if { $pin == "A" && ([scan_is_buffer $master_name] || [scan_is_inverter $master_name]) } {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
  if { ![dict exists $follower [$first getId]] } {
    error "scan stitch: no second stage found after [$first getName]"
  }
}
set seconds [dict create]
dict for {id second} $follower {
  dict set seconds [$second getId] 1
}

# CHAINS PER DOMAIN
# A chain holds one clock domain. Every domain gets a chain, the rest go where chains are longest
set domain_names [lsort [dict keys $domains]]
if { [llength $domain_names] > $::scan_chain_count } {
  error "scan stitch: [llength $domain_names] clock domains for $::scan_chain_count chains"
}
set chains_of [dict create]
foreach domain $domain_names {
  dict set chains_of $domain 1
}
for { set spare [expr {$::scan_chain_count - [llength $domain_names]}] } { $spare > 0 } { incr spare -1 } {
  set longest ""
  set longest_length -1
  foreach domain $domain_names {
    set length [expr {double([llength [dict get $domains $domain]]) / [dict get $chains_of $domain]}]
    if { $length > $longest_length } {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr chains_of $longest
}

# CHAIN ENDS
# Core clock scan ports keep half the period, so a core chain starts at the flop nearest its
# scan_in pin and ends at the one nearest its scan_out pin. The ends are chosen before the
# chains are partitioned, so that every chain stays of the same length, and the link from
# an end into the rest of its chain has the whole period.
proc scan_nearest { candidates taken bterm check_port } {
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance -1
  foreach inst $candidates {
    if { [dict exists $taken [$inst getId]] } {
      continue
    }
    lassign [scan_center $inst] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best_distance >= 0 && $distance >= $best_distance } {
      continue
    }
    if { $check_port && [scan_drives_port $inst] } {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  if { $best == "" } {
    error "scan stitch: no flop left for [$bterm getName]"
  }
  return $best
}

set taken [dict create]
set ends [dict create]
set core_domains [lmap domain $domain_names { expr {[lindex $domain 0] == "clk" ? $domain : [continue]} }]
if { [llength $core_domains] != 1 } {
  error "scan stitch: [llength $core_domains] core clock domains, the chain ends expect one"
}
set core_domain [lindex $core_domains 0]
set candidates {}
foreach inst [dict get $domains $core_domain] {
  if { ![string match *stage_first* [$inst getName]] && ![dict exists $seconds [$inst getId]] } {
    lappend candidates $inst
  }
}
for { set index 0 } { $index < [dict get $chains_of $core_domain] } { incr index } {
  set head [scan_nearest $candidates $taken [$block findBTerm "scan_in\[$index\]"] 0]
  dict set taken [$head getId] 1
  set tail [scan_nearest $candidates $taken [$block findBTerm "scan_out\[$index\]"] 1]
  dict set taken [$tail getId] 1
  dict set ends $index [list $head $tail]
}

set chains {}
foreach domain $domain_names {
  set items {}
  foreach inst [dict get $domains $domain] {
    if { [dict exists $seconds [$inst getId]] || [dict exists $taken [$inst getId]] } {
      continue
    }
    set members [list $inst]
    if { [dict exists $follower [$inst getId]] } {
      lappend members [dict get $follower [$inst getId]]
    }
    lassign [scan_center $inst] x y
    lappend items [list $x $y [llength $members] $members]
  }
  foreach group [scan_partition $items [dict get $chains_of $domain]] {
    set ordered [scan_order $group]
    set moves 0
    while { [llength $ordered] > 1 && [scan_drives_port [lindex $ordered end 3 end]] } {
      if { [incr moves] > [llength $ordered] } {
        error "scan stitch: every flop of a $domain chain drives a port"
      }
      set ordered [linsert [lrange $ordered 0 end-1] 0 [lindex $ordered end]]
    }
    set flops {}
    set x_sum 0
    foreach item $ordered {
      lappend flops {*}[lindex $item 3]
      incr x_sum [lindex $item 0]
    }
    lappend chains [list [expr {$x_sum / max(1, [llength $group])}] $domain $flops]
  }
}
if { [llength $chains] != $::scan_chain_count } {
  error "scan stitch: [llength $chains] chains formed, $::scan_chain_count expected"
}

# STITCH
# The core clock's chains are numbered from west to east, in the order of the scan pins, and the
# APB clock's chain comes last, as the constraints time scan_in[15] and scan_out[15] on pclk
set report {}
set index 0
set numbered {}
foreach chain [lsort -integer -index 0 $chains] {
  lappend numbered [list [expr {[lindex $chain 1] == "pclk rising"}] {*}$chain]
}
set ordered_chains [lmap entry [lsort -integer -index 0 $numbered] { lrange $entry 1 end }]

set index 0
set ended {}
foreach chain $ordered_chains {
  lassign $chain x domain flops
  if { [dict exists $ends $index] } {
    lassign [dict get $ends $index] head tail
    set flops [concat [list $head] $flops [list $tail]]
  }
  lappend ended [list $x $domain $flops]
  incr index
}

set index 0
foreach chain $ended {
  lassign $chain x domain flops
  set last [lindex $flops end]
  if { [string match *stage_first* [$last getName]] } {
    error "scan stitch: chain $index would end on [$last getName]"
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    error "scan stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }

  set net [$scan_in getNet]
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if { [llength $loads] == 1 && [scan_is_buffer [scan_master_of [lindex $loads 0]]] } {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  foreach flop $flops {
    scan_connect [$flop findITerm SI] $net
    set net [scan_output_net $flop $index]
  }

  # scan_out is tied low in the RTL: the chain takes over the tie's place
  set sink $scan_out
  set port_net [$scan_out getNet]
  while { $port_net != "NULL" } {
    set driver [scan_driver $port_net]
    if { $driver == "" || ![scan_is_buffer [scan_master_of $driver]] } {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set port_net [$sink getNet]
  }
  if { [string match *BTerm* $sink] } {
    scan_port_buffer $sink $net $index
  } else {
    scan_connect $sink $net
  }
  if { $port_net != "NULL" && [llength [$port_net getBTerms]] == 0 } {
    set driver [scan_driver $port_net]
    set others [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if { [llength $others] == 0 } {
      if { $driver != "" && [string match TIE* [scan_master_of $driver]] } {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $port_net
    }
  }

  lappend report [list $index $domain $flops]
  puts [format "scan stitch: chain %2d  %-14s %5d flops" $index $domain [llength $flops]]
  incr index
}

# SCAN ENABLE TREE
# A tree of buffers by location, fanout at most 16 at every level
set port_net [[$block findBTerm scan_en] getNet]
set root $port_net
set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
if { [llength $loads] == 1 && [scan_is_buffer [scan_master_of [lindex $loads 0]]] } {
  set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  set loads [lmap iterm [$root getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}
regexp {_(ASAP7_75t_[A-Z]+)$} [[[lindex [dict get $domains [lindex $domain_names 0]] 0] getMaster] getName] -> suffix
set buffer_master [$db findMaster BUFx4_$suffix]
if { $buffer_master == "NULL" } {
  error "scan stitch: BUFx4_$suffix is not in the loaded libraries"
}

set items {}
foreach iterm $loads {
  lassign [scan_center [$iterm getInst]] x y
  lappend items [list $x $y 1 $iterm]
}
set level 0
while { [llength $items] > $::scan_enable_fanout } {
  set groups [scan_partition $items [expr {([llength $items] + $::scan_enable_fanout - 1) / $::scan_enable_fanout}]]
  set next {}
  set number 0
  foreach group $groups {
    set x_sum 0
    set y_sum 0
    foreach item $group {
      incr x_sum [lindex $item 0]
      incr y_sum [lindex $item 1]
    }
    set x [expr {$x_sum / [llength $group]}]
    set y [expr {$y_sum / [llength $group]}]
    set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$number"]
    set net [odb::dbNet_create $block "scan_en_${level}_$number"]
    [$buffer findITerm Y] connect $net
    foreach item $group {
      scan_connect [lindex $item 3] $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y 1 [$buffer findITerm A]]
    incr number
  }
  set items $next
  incr level
}
foreach item $items {
  scan_connect [lindex $item 3] $root
}
global_connect
puts "scan stitch: scan_en drives [llength $loads] pins through $level levels of buffers"

if { [info exists ::env(RESULTS_DIR)] && [file isdirectory $::env(RESULTS_DIR)] } {
  set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
  foreach entry $report {
    lassign $entry index domain flops
    puts $handle "chain $index [lindex $domain 0] [lindex $domain 1] [llength $flops]"
    foreach flop $flops {
      puts $handle "  [$flop getName]"
    }
  }
  close $handle
}
