read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_fill { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc plain { name } {
  return [string map {\\ {}} $name]
}

# ISLANDS
set islands {}
set file [open $::env(ISLANDS_FILE)]
gets $file header
if { [lrange [split $header "\t"] 0 4] != {island x y kind unit} } {
  error "eco spares: $::env(ISLANDS_FILE) does not start with the islands header"
}
while { [gets $file line] >= 0 } {
  lassign [split $line "\t"] index x y kind unit
  dict set islands $index [dict create x [expr {round($x * $micron)}] y [expr {round($y * $micron)}] kind $kind unit $unit]
}
close $file
if { ![dict size $islands] } {
  error "eco spares: no island in $::env(ISLANDS_FILE)"
}

set mix {}
foreach entry $::env(SPARE_MIX) {
  lassign [split $entry :] kind master_name count
  set master [$db findMaster $master_name]
  if { $master == "NULL" } {
    error "eco spares: $master_name of the island mix is not in the library"
  }
  lappend mix [list $kind $master $count]
}
set flops_per_island 0
foreach entry $mix {
  if { [lindex $entry 0] == "flop" } {
    incr flops_per_island [lindex $entry 2]
  }
}
foreach name {SPARE_GATE_MASTER SPARE_LINK_MASTER} {
  if { [$db findMaster $::env($name)] == "NULL" } {
    error "eco spares: $::env($name) is not in the library"
  }
}
foreach inst [$block getInsts] {
  if { [regexp {^spare_} [$inst getName]] } {
    error "eco spares: [$inst getName] is already in the layout"
  }
}

# KEEP-OUTS
# Macro halos and the ports' register regions
set halo [expr {round($::env(SPARE_HALO) * $micron)}]
set keepouts {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] "halo of [$inst getName]"]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] "region [$region getName]"]
  }
}

proc keepout_of { x0 y0 x1 y1 } {
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1 reason
    if { $x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1 } {
      return $reason
    }
  }
  return ""
}

# FREE SITES
# Fill cells hold the free sites. They are cut into runs along each row, less the keep-outs.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_spans {}
set fill_count 0
foreach inst [$block getInsts] {
  if { ![is_fill $inst] } {
    continue
  }
  set box [$inst getBBox]
  dict lappend fill_spans [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient] [$inst getName]]
  incr fill_count
}
set runs {}
dict for {y spans} $fill_spans {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span x0 x1 orient
    if { [llength $merged] && [lindex $merged end 1] == $x0 && [lindex $merged end 2] == $orient } {
      lset merged end 1 $x1
    } else {
      lappend merged [list $x0 $x1 $orient]
    }
  }
  set kept {}
  foreach run $merged {
    lassign $run x0 x1 orient
    set pieces [list [list $x0 $x1]]
    foreach keepout $keepouts {
      lassign $keepout kx0 ky0 kx1 ky1
      if { $y >= $ky1 || $y + $row_height <= $ky0 } {
        continue
      }
      set next {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if { $px1 <= $kx0 || $px0 >= $kx1 } {
          lappend next $piece
          continue
        }
        # Cut on the site grid of the run, which starts on a site
        if { $kx0 > $px0 } {
          lappend next [list $px0 [expr {$px0 + ($kx0 - $px0) / $site_width * $site_width}]]
        }
        if { $kx1 < $px1 } {
          lappend next [list [expr {$px0 + ($kx1 - $px0 + $site_width - 1) / $site_width * $site_width}] $px1]
        }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece px0 px1
      if { $px1 > $px0 } {
        lappend kept [list $px0 $px1 $orient]
      }
    }
  }
  dict set runs $y $kept
}
set row_ys [lsort -integer [dict keys $runs]]
puts "eco spares: $fill_count fill cells hold [llength $row_ys] rows of free sites"

# The free site nearest to a point that takes a cell, which is then taken out of its run
proc take_site { master cx cy reach } {
  set width [$master getWidth]
  set best ""
  set best_cost 0
  set low [lsearch -bisect -integer $::row_ys [expr {$cy - $reach - $::row_height}]]
  for { set index [expr {max($low, 0)}] } { $index < [llength $::row_ys] } { incr index } {
    set y [lindex $::row_ys $index]
    set dy [expr {abs($y + $::row_height / 2 - $cy)}]
    if { $dy > $reach } {
      if { $y > $cy } {
        break
      }
      continue
    }
    set position 0
    foreach run [dict get $::runs $y] {
      lassign $run x0 x1 orient
      if { $x1 - $x0 >= $width && $x1 > $cx - $reach && $x0 < $cx + $reach } {
        set x [expr {$cx - $width / 2}]
        set x [expr {$x0 + round(double($x - $x0) / $::site_width) * $::site_width}]
        set x [expr {min(max($x, $x0), $x1 - $width)}]
        set cost [expr {abs($x + $width / 2 - $cx) + $dy}]
        if { $best == "" || $cost < $best_cost } {
          set best [list $y $position $x]
          set best_cost $cost
        }
      }
      incr position
    }
  }
  if { $best == "" } {
    return ""
  }
  lassign $best y position x
  set row_runs [dict get $::runs $y]
  lassign [lindex $row_runs $position] x0 x1 orient
  set pieces {}
  if { $x > $x0 } {
    lappend pieces [list $x0 $x $orient]
  }
  if { $x + $width < $x1 } {
    lappend pieces [list [expr {$x + $width}] $x1 $orient]
  }
  dict set ::runs $y [lreplace $row_runs $position $position {*}$pieces]
  return [list $x $y $orient]
}

set spare_reach [expr {round($::env(SPARE_REACH) * $micron)}]
set spares {}
set spare_rows {}
set spread 0
proc place_spare { name master cx cy kind island unit } {
  set site [take_site $master $cx $cy $::spare_reach]
  if { $site == "" } {
    error "eco spares: no free site for $name within $::env(SPARE_REACH) um of its island"
  }
  lassign $site x y orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spares $inst
  lappend ::spare_rows [list $name [$master getName] $kind $island $unit]
  if { $kind ni {gate link} } {
    set ::spread [expr {max($::spread, [distance [center $inst] [list $cx $cy]])}]
  }
  return $inst
}

# SPARE CELLS
# Largest cells first, so that the flops stand nearest the island's centre
set by_size [lsort -integer -decreasing -command {apply {{a b} {
  expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}
}}} $mix]
set island_cells {}
dict for {index island} $islands {
  set x [dict get $island x]
  set y [dict get $island y]
  set counts {}
  foreach entry $by_size {
    lassign $entry kind master count
    for { set n 0 } { $n < $count } { incr n } {
      set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$number + 1}]
      set suffix [expr {$kind in {tiehi tielo} ? "" : "_$number"}]
      set inst [place_spare spare_${index}_$kind$suffix $master $x $y $kind $index [dict get $island unit]]
      dict lappend island_cells $index [list $kind $inst]
    }
  }
}

# TIES
# Every input of an island's gates, and its flops' data pins, take the island's tie-low
set tied 0
dict for {index cells} $island_cells {
  set low ""
  foreach cell $cells {
    lassign $cell kind inst
    if { $kind == "tielo" } {
      set low [odb::dbNet_create $block spare_${index}_low]
      [$inst findITerm L] connect $low
    }
  }
  foreach cell $cells {
    lassign $cell kind inst
    if { $kind in {tiehi tielo} } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI} } {
        continue
      }
      $iterm connect $low
      incr tied
    }
  }
  dict set islands $index low $low
}

# TIMING
# Clock arrivals at SS on estimated parasitics choose each spare gate's leaf
if { ![info exists ::env(PLATFORM_DIR)] } {
  set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/asap7
}
foreach lib $::env(SPARE_LIB_FILES) {
  read_liberty $lib
}
# The spare flops take their clock through gates that only the scan enable opens, so the scan
# enable is left free, as the flow's repair leaves it.
set ::clock_tree_built 1
set ::env(SCAN_EN_FREE) 1
read_sdc $::env(SPARE_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SPARE_RC_TCL)
estimate_parasitics -placement

proc arrival { iterm } {
  set pin [sta::db_to_sta_pin $iterm]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path == "NULL" } {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# Leaves of the clk tree, each with its sinks' mean arrival and whether it feeds clock gates.
# A leaf of the ungated tree feeds either registers or the RTL's clock gates.
set leaves {}
foreach net [$block getNets] {
  if { ![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]] } {
    continue
  }
  set driver ""
  set feeds_gates 0
  set sinks {}
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [regexp {^(SDF|DFF)} $master_name] } {
      lappend sinks $iterm
    } elseif { [regexp {^ICG} $master_name] } {
      lappend sinks $iterm
      set feeds_gates 1
    }
  }
  if { $driver == "" || ![llength $sinks] } {
    continue
  }
  set times [lmap iterm $sinks { arrival $iterm }]
  set times [lsearch -all -inline -not -exact $times ""]
  if { [llength $times] } {
    lappend leaves [list $net [center $driver] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $feeds_gates]
  }
}
set gate_feeding [llength [lsearch -all -index 3 $leaves 1]]
puts "eco spares: [llength $leaves] leaves of the clk tree, $gate_feeding of them feed clock gates"
if { ![llength $leaves] } {
  error "eco spares: no leaf of the clk tree found"
}

# Start registers near a point and their mean arrival
set registers {}
foreach inst [$block getInsts] {
  if { [regexp {^SDF} [[$inst getMaster] getName]] && ![regexp {^spare_} [$inst getName]] } {
    lappend registers [list $inst [center $inst]]
  }
}
set neighbour_reach [expr {round($::env(SPARE_NEIGHBOUR_REACH) * $micron)}]
# An island with no start register within the reach, at the core's edge, looks twice and then
# four times as far
proc neighbour_arrival { point } {
  foreach scale {1 2 4} {
    set times {}
    foreach register $::registers {
      lassign $register inst position
      if { [distance $position $point] <= $scale * $::neighbour_reach } {
        set time [arrival [$inst findITerm CLK]]
        if { $time != "" } {
          lappend times $time
        }
      }
    }
    if { [llength $times] } {
      return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return ""
}

# SPARE GATES
# Islands are paired with their nearest free neighbour within the span, and each pair takes one
# gate on a leaf of the clk tree as chosen below.
set gate_span [expr {round($::env(SPARE_GATE_SPAN) * $micron)}]
set groups {}
set left [dict keys $islands]
while { [llength $left] } {
  set first [lindex $left 0]
  set left [lrange $left 1 end]
  set point [list [dict get $islands $first x] [dict get $islands $first y]]
  set group [list $first]
  while { [llength $group] < $::env(SPARE_GATE_ISLANDS) && [llength $left] } {
    set best -1
    set best_distance 0
    for { set i 0 } { $i < [llength $left] } { incr i } {
      set other [lindex $left $i]
      set d [distance $point [list [dict get $islands $other x] [dict get $islands $other y]]]
      if { $d > $gate_span } {
        continue
      }
      if { $best < 0 || $d < $best_distance } {
        set best $i
        set best_distance $d
      }
    }
    if { $best < 0 } {
      break
    }
    lappend group [lindex $left $best]
    set left [lreplace $left $best $best]
  }
  lappend groups $group
}

set leaf_reach [expr {round($::env(SPARE_LEAF_REACH) * $micron)}]
set skew_bound $::env(SPARE_SKEW)
set used_leaves {}
proc leaf_full { net } {
  return [expr {[dict exists $::used_leaves [$net getName]] && [dict get $::used_leaves [$net getName]] >= $::env(SPARE_LEAF_GATES)}]
}

# The leaf on which a gate best meets the target arrival. The gate stands by the leaf's buffer,
# so the spare flops see the leaf's arrival, the gate's own delay and that of the gated clock
# wire out to the farthest island, which grows by about 1.35 ps a micron for the small gate. A
# leaf of registers is taken where one lands within the skew bound. Those arrive too late for
# the gate's delay, so most gates stand on leaves of the RTL's clock gates, which the tree
# builder made early by those gates' delay. Past the reach only the nearest leaf serves.
proc choose_leaf { points target delay per_micron weight reach } {
  foreach allowed {0 1} {
    set best ""
    set best_cost 0
    set best_skew 0
    foreach leaf $::leaves {
      lassign $leaf net position time feeds_gates
      if { [leaf_full $net] || $feeds_gates > $allowed } {
        continue
      }
      set d [tcl::mathfunc::max {*}[lmap point $points { distance $point $position }]]
      if { $d > $reach } {
        continue
      }
      set d [expr {$d / double($::micron)}]
      set skew [expr {$target == "" ? 0 : $time + $delay + $per_micron * $d - $target}]
      set cost [expr {abs($skew) + $weight * $d}]
      if { $best == "" || $cost < $best_cost } {
        set best $leaf
        set best_cost $cost
        set best_skew $skew
      }
    }
    if { $best != "" && abs($best_skew) <= $::skew_bound } {
      return $best
    }
  }
  if { $best != "" } {
    return $best
  }
  set point [lindex $points 0]
  set nearest ""
  foreach leaf $::leaves {
    lassign $leaf net position
    if { ![leaf_full $net] && ($nearest == "" || [distance $point $position] < $nearest_distance) } {
      set nearest $leaf
      set nearest_distance [distance $point $position]
    }
  }
  if { $nearest == "" } {
    error "eco spares: no free leaf of the clk tree"
  }
  puts [format "eco spares: no free leaf within %.1f um of %.1f %.1f, the nearest is %.1f um away" [expr {$reach / double($::micron)}] \
    [expr {[lindex $point 0] / double($::micron)}] [expr {[lindex $point 1] / double($::micron)}] [expr {$nearest_distance / double($::micron)}]]
  return $nearest
}

proc group_target { group } {
  set times {}
  foreach index $group {
    set time [neighbour_arrival [list [dict get $::islands $index x] [dict get $::islands $index y]]]
    if { $time != "" } {
      lappend times $time
    }
  }
  return [expr {[llength $times] ? [tcl::mathop::+ {*}$times] / [llength $times] : ""}]
}

set gate_master [$db findMaster $::env(SPARE_GATE_MASTER)]
set gates {}
set gate_number 0
foreach group $groups {
  set host [lindex $group 0]
  set island [dict get $islands $host]
  set points [lmap index $group { list [dict get $islands $index x] [dict get $islands $index y] }]
  set target [group_target $group]
  set delay [expr {$::env(SPARE_GATE_DELAY) + $::env(SPARE_GATE_LOAD) * $flops_per_island * [llength $group]}]
  set leaf [choose_leaf $points $target $delay $::env(SPARE_GATE_WIRE) $::env(SPARE_LEAF_WEIGHT) $leaf_reach]
  set leaf_net [lindex $leaf 0]
  dict incr used_leaves [$leaf_net getName]
  set name spare_gate_$gate_number
  # The long wire is the gated clock, which is still in functional mode, so the leaf takes only
  # a short stub
  set gate [place_spare $name $gate_master {*}[lindex $leaf 1] gate $host [dict get $island unit]]
  [$gate findITerm CLK] connect $leaf_net
  [$gate findITerm ENA] connect [dict get $island low]
  set clock [odb::dbNet_create $block ${name}_clock]
  [$gate findITerm GCLK] connect $clock
  set members {}
  foreach index $group {
    foreach cell [dict get $island_cells $index] {
      lassign $cell kind inst
      if { $kind == "flop" } {
        [$inst findITerm CLK] connect $clock
        lappend members $inst
      }
    }
    dict set islands $index gate $gate
  }
  lappend gates [list $gate $leaf $group $target $members $points]
  incr gate_number
}

# A gate whose flops come late moves from its leaf's buffer to the middle of its islands, which
# shortens the gated clock wire and lengthens the leaf's stub. A gate that still misses the skew
# bound then takes another leaf on its delay as measured, each micron of stub weighing a
# picosecond, since the stub switches in every cycle.
proc gate_miss { gate members target } {
  set times [lsearch -all -inline -not -exact [lmap inst $members { arrival [$inst findITerm CLK] }] ""]
  set gate_time [arrival [$gate findITerm CLK]]
  if { $target == "" || ![llength $times] || $gate_time == "" } {
    return ""
  }
  set time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [expr {$time - $target}] [expr {$time - $gate_time}]]
}

set moved 0
set relinked 0
estimate_parasitics -placement
for { set number 0 } { $number < [llength $gates] } { incr number } {
  lassign [lindex $gates $number] gate leaf group target members points
  set miss [gate_miss $gate $members $target]
  if { $miss == "" || [lindex $miss 0] <= $skew_bound } {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set site [take_site $gate_master $x $y $spare_reach]
  if { $site != "" } {
    lassign $site x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    incr moved
  }
}
estimate_parasitics -placement
for { set number 0 } { $number < [llength $gates] } { incr number } {
  lassign [lindex $gates $number] gate leaf group target members points
  set miss [gate_miss $gate $members $target]
  if { $miss == "" || abs([lindex $miss 0]) <= $skew_bound } {
    continue
  }
  dict incr used_leaves [[lindex $leaf 0] getName] -1
  set better [choose_leaf [list [center $gate]] $target [lindex $miss 1] 0 1 $leaf_reach]
  dict incr used_leaves [[lindex $better 0] getName]
  if { [lindex $better 0] != [lindex $leaf 0] } {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect [lindex $better 0]
    lset gates $number 1 $better
    incr relinked
  }
}

set on_gate_leaves 0
foreach gate $gates {
  incr on_gate_leaves [lindex $gate 1 3]
}
puts "eco spares: [llength $gates] spare gates, $on_gate_leaves on leaves of the RTL's clock gates, $moved moved to their islands and $relinked to another leaf on their measured delay"

# SCAN
# The core chains of the input, in shift order
set chains {}
set chain_header {}
set file [open $::env(SCAN_CHAINS_IN)]
set current ""
foreach line [split [read $file] "\n"] {
  if { [regexp {^chain ([0-9]+) (\S+) (\S+) ([0-9]+)$} $line -> index clock edge count] } {
    set current $index
    dict set chain_header $index [list $clock $edge $count]
    dict set chains $index {}
  } elseif { [string trim $line] != "" } {
    dict lappend chains $current [plain [string trim $line]]
  }
}
close $file
dict for {index flops} $chains {
  if { [llength $flops] != [lindex [dict get $chain_header $index] 2] } {
    error "eco spares: chain $index lists [llength $flops] flops, its header [lindex [dict get $chain_header $index] 2]"
  }
}

# Each core chain takes an equal share of the spare flops, so that the chains stay balanced, and
# each island goes to the nearest chain that still has room. Distances to a chain are read on
# every tenth of its flops.
set lengths {}
set sampled {}
dict for {index flops} $chains {
  if { [lindex [dict get $chain_header $index] 0] != "clk" } {
    continue
  }
  dict set lengths $index [llength $flops]
  set step 0
  foreach name $flops {
    if { $step % 10 == 0 } {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        error "eco spares: chain $index names $name, which is not in the database"
      }
      dict lappend sampled $index [center $inst]
    }
    incr step
  }
}
set total [expr {[dict size $islands] * $flops_per_island}]
dict for {index length} $lengths {
  incr total $length
}
set target [expr {double($total) / [dict size $lengths]}]
set quota {}
dict for {index length} $lengths {
  dict set quota $index [expr {max(0, int(floor(($target - $length) / $flops_per_island)))}]
}
set pairs {}
dict for {island_index island} $islands {
  set point [list [dict get $island x] [dict get $island y]]
  dict for {index points} $sampled {
    set best -1
    foreach position $points {
      set d [distance $position $point]
      if { $best < 0 || $d < $best } {
        set best $d
      }
    }
    lappend pairs [list $best $index $island_index]
  }
}
set assigned {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair d index island_index
  if { [dict exists $assigned $island_index] || [dict get $quota $index] <= 0 } {
    continue
  }
  dict set assigned $island_index $index
  dict incr quota $index -1
  dict incr lengths $index $flops_per_island
}

# Islands left over go to the shortest chain, the nearest of equals
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair d index island_index
  if { [dict exists $assigned $island_index] } {
    continue
  }
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  if { [dict get $lengths $index] == $shortest } {
    dict set assigned $island_index $index
    dict incr lengths $index $flops_per_island
  }
}
dict for {island_index island} $islands {
  if { ![dict exists $assigned $island_index] } {
    error "eco spares: island $island_index found no chain"
  }
}

set link_span [expr {round($::env(SPARE_LINK_SPAN) * $micron)}]
set link_master [$db findMaster $::env(SPARE_LINK_MASTER)]
set link_count 0
set touched {}
set endpoints {}
proc touch { net } {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

# Each island's flops go in as one run ahead of the nearest flop of its chain that has a
# predecessor, so that no spare flop begins or ends a chain. The first spare flop takes the
# successor's old scan input net, and the last drives the successor.
dict for {island_index island} $islands {
  set index [dict get $assigned $island_index]
  set point [list [dict get $island x] [dict get $island y]]
  set flops [dict get $chains $index]
  set best -1
  set best_distance 0
  for { set position 1 } { $position < [llength $flops] } { incr position } {
    set name [lindex $flops $position]
    if { [regexp {^spare_} $name] } {
      continue
    }
    set d [distance [center [$block findInst $name]] $point]
    if { $best < 0 || $d < $best_distance } {
      set best $position
      set best_distance $d
    }
  }
  set successor [$block findInst [lindex $flops $best]]
  set successor_input [$successor findITerm SI]
  set old_net [$successor_input getNet]
  if { $old_net == "NULL" } {
    error "eco spares: [$successor getName] has no scan input net"
  }
  touch $old_net
  $successor_input disconnect
  set members [lmap cell [dict get $island_cells $island_index] { expr {[lindex $cell 0] == "flop" ? [lindex $cell 1] : [continue]} }]
  set scan_enable [[$successor findITerm SE] getNet]
  set gate [dict get $island gate]
  if { [[$gate findITerm SE] getNet] == "NULL" } {
    [$gate findITerm SE] connect $scan_enable
    touch $scan_enable
  }
  set previous_net $old_net
  set previous ""
  set number 0
  foreach inst $members {
    [$inst findITerm SE] connect $scan_enable
    touch $scan_enable
    [$inst findITerm SI] connect $previous_net
    lappend endpoints "[$inst getName]/SI"
    set previous_net [odb::dbNet_create $block spare_${island_index}_scan_$number]
    [$inst findITerm QN] connect $previous_net
    set previous $inst
    incr number
  }
  if { [distance [center $previous] [center $successor]] > $link_span } {
    set buffer [place_spare spare_link_$link_count $link_master {*}[center $previous] link $island_index [dict get $island unit]]
    set link [odb::dbNet_create $block spare_link_${link_count}_net]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $link
    set previous_net $link
    incr link_count
  }
  $successor_input connect $previous_net
  lappend endpoints "[$successor getName]/SI"
  set names [lmap inst $members { $inst getName }]
  dict set chains $index [concat [lrange $flops 0 [expr {$best - 1}]] $names [lrange $flops $best end]]
}
foreach gate $gates {
  lassign $gate inst leaf
  touch [lindex $leaf 0]
  if { [[$inst findITerm SE] getNet] == "NULL" } {
    error "eco spares: [$inst getName] has no scan enable"
  }
}

# DONT TOUCH
# The spare gates, ties, flops and clock gates. The tree builder, which a dont_touch flop would
# stop, does not run after this stage. Scan link buffers stay free for the repair.
foreach inst $spares {
  if { ![regexp {^spare_link_} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}

# CHECKS
# Every island holds its whole mix, and no spare stands in a keep-out
set misses {}
dict for {index cells} $island_cells {
  foreach entry $mix {
    lassign $entry kind master count
    set found 0
    foreach cell $cells {
      if { [lindex $cell 0] == $kind && [[[lindex $cell 1] getMaster] getName] == [$master getName] } {
        incr found
      }
    }
    if { $found < $count } {
      lappend misses "island $index holds $found of $count [$master getName]"
    }
  }
}
dict for {index flops} $chains {
  if { [regexp {^spare_} [lindex $flops 0]] || [regexp {^spare_} [lindex $flops end]] } {
    lappend misses "chain $index begins or ends on a spare flop"
  }
}
foreach inst $spares {
  set box [$inst getBBox]
  set reason [keepout_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { $reason != "" } {
    lappend misses "[$inst getName] stands in the $reason"
  }
}
if { [llength $misses] } {
  foreach miss $misses {
    puts "eco spares: $miss"
  }
  error "eco spares: [llength $misses] islands or spares break the plan, no database written"
}

# FILL
# Fill under a spare is removed and the gaps it leaves take new fill
set removed {}
foreach inst $spares {
  set box [$inst getBBox]
  foreach span [dict get $fill_spans [$box yMin]] {
    lassign $span x0 x1 orient name
    if { $x0 < [$box xMax] && [$box xMin] < $x1 } {
      set fill [$block findInst $name]
      if { $fill != "NULL" } {
        odb::dbInst_destroy $fill
        lappend removed $name
      }
    }
  }
}
filler_placement -prefix eco_spare_fill_ $::env(FILL_CELLS)
check_placement
set file [open $::env(REMOVED_FILL_FILE) w]
puts $file [join $removed "\n"]
close $file

# ARRIVALS
# The spare flops' clock against the start registers near their island
estimate_parasitics -placement
set worst_early 0.0
set worst_late 0.0
set beyond 0
set arrival_lines {}
dict for {index island} $islands {
  set target [neighbour_arrival [list [dict get $island x] [dict get $island y]]]
  foreach cell [dict get $island_cells $index] {
    lassign $cell kind inst
    if { $kind != "flop" } {
      continue
    }
    set time [arrival [$inst findITerm CLK]]
    if { $time == "" || $target == "" } {
      lappend arrival_lines "[$inst getName] no arrival to compare"
      continue
    }
    set skew [expr {$time - $target}]
    set worst_early [expr {min($worst_early, $skew)}]
    set worst_late [expr {max($worst_late, $skew)}]
    if { abs($skew) > $skew_bound } {
      incr beyond
    }
    lappend arrival_lines [format "%s %.1f ps, neighbours %.1f ps, %+.1f ps" [$inst getName] $time $target $skew]
  }
}
puts "eco spares: spare flop clock arrival at SS against the start registers within $::env(SPARE_NEIGHBOUR_REACH) um"
puts [join $arrival_lines "\n"]

# OUTPUTS
set file [open $::env(SPARES_FILE) w]
puts $file "instance\tmaster\tkind\tisland\tunit"
foreach row $spare_rows {
  puts $file [join $row "\t"]
}
close $file

set file [open $::env(ENDPOINTS_FILE) w]
puts $file [join $endpoints "\n"]
close $file

set file [open $::env(SCAN_CHAINS_OUT) w]
dict for {index flops} $chains {
  lassign [dict get $chain_header $index] clock edge
  puts $file "chain $index $clock $edge [llength $flops]"
  foreach name $flops {
    puts $file "  [string map {\[ \\\[ \] \\\]} $name]"
  }
}
close $file

# WIRES
# Every start net that gained or lost a pin is routed again
set rerouted 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}

# SUMMARY
set kinds {}
foreach row $spare_rows {
  dict incr kinds [lindex $row 2]
}
set area 0
foreach inst $spares {
  set area [expr {$area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
}
set chain_lengths [lsort -unique -integer [lmap {index flops} $chains { expr {[lindex [dict get $chain_header $index] 0] == "clk" ? [llength $flops] : [continue]} }]]
set island_kinds {}
dict for {index island} $islands {
  dict incr island_kinds [dict get $island kind]
}
puts "eco spares: [dict size $islands] islands ([join [lmap {k n} $island_kinds { list $n $k }] {, }]),\
  [llength $spares] cells ([join [lmap {k n} $kinds { list $n $k }] {, }]),\
  island cells within [format %.1f [expr {$spread / double($micron)}]] um of their centres,\
  [format %.1f [expr {$area / double($micron * $micron)}]] um2, [llength $gates] gates,\
  [dict get $kinds flop] flops on the core chains, chain lengths [join $chain_lengths {, }],\
  $tied inputs tied, $link_count scan links through buffers, [llength $removed] fill cells removed,\
  [dict size $touched] start nets touched ($rerouted had wires),\
  spare flop clock [format {%+.1f to %+.1f ps} $worst_early $worst_late] from their neighbours,\
  $beyond beyond $skew_bound ps"
write_db $::env(OUTPUT_ODB)
