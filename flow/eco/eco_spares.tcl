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
# Every input of an island's gates, and its flops' data pins, take the island's tie-low. The
# tie-high drives a net with no load, so that a metal change that loads it changes a net and
# not the cell list, where a cell without connections is not seen.
set tied 0
dict for {index cells} $island_cells {
  set low ""
  foreach cell $cells {
    lassign $cell kind inst
    if { $kind == "tielo" } {
      set low [odb::dbNet_create $block spare_${index}_low]
      [$inst findITerm L] connect $low
    } elseif { $kind == "tiehi" } {
      [$inst findITerm H] connect [odb::dbNet_create $block spare_${index}_high]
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
# Clock arrivals at SS choose each spare gate's leaf. The tree is the base layout's and only gains
# the spare gates, so its arrivals are read on that layout's extracted parasitics. The placement
# estimate reads about 16 ps late there, more than the skew check leaves room for.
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
read_spef $::env(SPARE_BASE_SPEF)

proc pin_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if { $path == "NULL" } {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

proc arrival { iterm } {
  return [pin_arrival [sta::db_to_sta_pin $iterm]]
}

# Leaves of the clk tree, each with its buffer's output arrival and whether it feeds clock gates.
# A leaf of the ungated tree feeds either registers or the RTL's clock gates.
set leaves {}
set branches {}
foreach net [$block getNets] {
  if { ![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]] } {
    continue
  }
  set driver ""
  set feeds_gates 0
  set sinks 0
  foreach iterm [$net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [regexp {^(SDF|DFF)} $master_name] } {
      incr sinks
    } elseif { [regexp {^ICG} $master_name] } {
      incr sinks
      set feeds_gates 1
    }
  }
  if { $driver == "" || !$sinks } {
    continue
  }
  set time [arrival $driver]
  if { $time != "" } {
    lappend leaves [list $net [center [$driver getInst]] $time $feeds_gates]
  }

  # The net into the leaf's buffer, for an island that no leaf serves in time
  set input [[$driver getInst] findITerm A]
  if { $input != "NULL" && [$input getNet] != "NULL" && [regexp {^clknet_[0-9][0-9a-z_]*_clk$} [[$input getNet] getName]] } {
    set time [arrival $input]
    if { $time != "" } {
      lappend branches [list [$input getNet] [center [$driver getInst]] $time 0]
    }
  }
}
set gate_feeding [llength [lsearch -all -index 3 $leaves 1]]
puts "eco spares: [llength $leaves] leaves of the clk tree, $gate_feeding of them feed clock gates, [llength $branches] leaf buffers' inputs"
if { ![llength $leaves] } {
  error "eco spares: no leaf of the clk tree found"
}

# NEIGHBOUR WINDOWS
# A spare flop is held to the registers of clk whose centres lie within the reach of its own, and
# must arrive within the skew bound of both the earliest and the latest of them. An island at the
# core's edge with none in reach looks twice and then four times as far.
set skew_bound $::env(SPARE_SKEW)
set registers {}
foreach pin [all_registers -rise_clock clk -clock_pins -edge_triggered] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if { $inst == "NULL" || [regexp {^spare_} [$inst getName]] } {
    continue
  }
  set time [pin_arrival $pin]
  if { $time != "" } {
    lappend registers [list {*}[center $inst] $time]
  }
}
puts "eco spares: [llength $registers] registers of clk with an arrival on the base parasitics"

set neighbour_reach [expr {$::env(SPARE_NEIGHBOUR_REACH) * $micron}]
proc flop_window { inst } {
  lassign [center $inst] x y
  foreach scale {1 2 4} {
    set limit [expr {($scale * $::neighbour_reach) ** 2}]
    set times {}
    foreach register $::registers {
      lassign $register rx ry time
      if { ($rx - $x) ** 2 + ($ry - $y) ** 2 <= $limit } {
        lappend times $time
      }
    }
    if { [llength $times] } {
      return [list [expr {[tcl::mathfunc::max {*}$times] - $::skew_bound}] [expr {[tcl::mathfunc::min {*}$times] + $::skew_bound}]]
    }
  }
  return ""
}

# SPARE GATES
# Islands are grouped with their nearest free neighbours within the span, and each group takes
# one gate on a leaf of the clk tree as chosen below.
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
set used_leaves {}
proc leaf_full { net } {
  return [expr {[dict exists $::used_leaves [$net getName]] && [dict get $::used_leaves [$net getName]] >= $::env(SPARE_LEAF_GATES)}]
}

# Arrival at the spare flops of a gate on a leaf: the leaf buffer's output, the stub out to the
# gate, the gate's delay with its flops' load, and the gated clock wire, taken as the half
# perimeter of the gate and the flops. The wire's spread is the model's largest error, so shorter
# wires weigh in the choice.
proc predicted { leaf spot points } {
  lassign $leaf net position time
  set stub [expr {[distance $spot $position] / double($::micron)}]
  set xs [lmap point [concat [list $spot] $points] { lindex $point 0 }]
  set ys [lmap point [concat [list $spot] $points] { lindex $point 1 }]
  set wire [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double($::micron)}]
  set time [expr {$time + $::env(SPARE_STUB_DELAY) * $stub + $::env(SPARE_GATE_DELAY) \
    + $::env(SPARE_GATE_LOAD) * [llength $points] + $::env(SPARE_GATE_WIRE) * $wire}]
  return [list $time $wire $stub]
}

# The gate stands by the leaf's buffer, so that the leaf takes only a short stub, unless its flops
# would come within the guard of the window's edges. It then moves toward its flops, since a um of
# gated clock wire from the small gate costs several times the delay of a um of the leaf's stub.
# The stub switches in every cycle, so each um of it weighs in the choice, and a time within the
# guard counts as a miss.
proc gate_spot { leaf points low high } {
  set position [lindex $leaf 1]
  set middle [expr {($low + $high) / 2.0}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points])}]
  set best ""
  set steps 20
  lassign [predicted $leaf $position $points] time
  if { $time >= $low + $::env(SPARE_GATE_GUARD) && $time <= $high - $::env(SPARE_GATE_GUARD) } {
    set steps 0
  }
  for { set step 0 } { $step <= $steps } { incr step } {
    set spot [list [expr {round([lindex $position 0] + $step / 20.0 * ($x - [lindex $position 0]))}] \
      [expr {round([lindex $position 1] + $step / 20.0 * ($y - [lindex $position 1]))}]]
    lassign [predicted $leaf $spot $points] time wire stub
    set outside [expr {max($low + $::env(SPARE_GATE_GUARD) - $time, $time - $high + $::env(SPARE_GATE_GUARD), 0)}]
    set cost [expr {abs($time - $middle) + $::env(SPARE_LEAF_WEIGHT) * $wire + $::env(SPARE_STUB_WEIGHT) * $stub + 10 * $outside}]
    if { $best == "" || $cost < [lindex $best 1] } {
      set best [list $spot $cost $time $wire]
    }
  }
  return $best
}

# The leaf and spot whose predicted arrival lies nearest the middle of the window. Where no leaf
# lands within the guard of its edges, the nets into the leaves' buffers, which arrive a buffer's
# delay earlier, are taken too. Past the reach only the nearest leaf serves.
proc choose_leaf { points low high reach } {
  set best ""
  foreach candidates [list $::leaves $::branches] {
    if { $best != "" && [lindex $best 1 2] >= $low + $::env(SPARE_GATE_GUARD) && [lindex $best 1 2] <= $high - $::env(SPARE_GATE_GUARD) } {
      break
    }
    foreach leaf $candidates {
      lassign $leaf net position
      if { [leaf_full $net] } {
        continue
      }
      set d [tcl::mathfunc::max {*}[lmap point $points { distance $point $position }]]
      if { $d > $reach } {
        continue
      }
      set spot [gate_spot $leaf $points $low $high]
      if { $best == "" || [lindex $spot 1] < [lindex $best 1 1] } {
        set best [list $leaf $spot]
      }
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
  return [list $nearest [gate_spot $nearest $points $low $high]]
}

set gate_master [$db findMaster $::env(SPARE_GATE_MASTER)]
set gates {}
set gate_number 0
foreach group $groups {
  set host [lindex $group 0]
  set island [dict get $islands $host]
  set members {}
  foreach index $group {
    foreach cell [dict get $island_cells $index] {
      lassign $cell kind inst
      if { $kind == "flop" } {
        lappend members $inst
      }
    }
  }
  set points [lmap inst $members { center $inst }]

  # The window of the group is the overlap of its flops' windows
  set low ""
  set high ""
  foreach inst $members {
    set window [flop_window $inst]
    if { $window == "" } {
      error "eco spares: no register of clk near [$inst getName]"
    }
    lassign $window flop_low flop_high
    set low [expr {$low == "" ? $flop_low : max($low, $flop_low)}]
    set high [expr {$high == "" ? $flop_high : min($high, $flop_high)}]
  }

  lassign [choose_leaf $points $low $high $leaf_reach] leaf spot
  set leaf_net [lindex $leaf 0]
  dict incr used_leaves [$leaf_net getName]
  set name spare_gate_$gate_number
  set gate [place_spare $name $gate_master {*}[lindex $spot 0] gate $host [dict get $island unit]]
  [$gate findITerm CLK] connect $leaf_net
  [$gate findITerm ENA] connect [dict get $island low]
  set clock [odb::dbNet_create $block ${name}_clock]
  [$gate findITerm GCLK] connect $clock
  foreach inst $members {
    [$inst findITerm CLK] connect $clock
  }
  foreach index $group {
    dict set islands $index gate $gate
  }
  lassign [predicted $leaf [center $gate] $points] time wire stub
  lappend gates [list $gate $leaf $group $low $high $time $wire $stub]
  incr gate_number
}

set on_gate_leaves 0
foreach gate $gates {
  incr on_gate_leaves [lindex $gate 1 3]
}
puts "eco spares: [llength $gates] spare gates, $on_gate_leaves on leaves of the RTL's clock gates"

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

# Each island joins the nearest core chain that has room. A chain has room up to its equal share
# of the spare flops, and the islands left over take one more place each on chains of their
# choice, so that the chains stay within two flops of each other. Islands are placed in order of
# what a second choice would cost them, so that an island far from every chain but one takes
# that one first.
set lengths {}
set positions {}
dict for {index flops} $chains {
  if { [lindex [dict get $chain_header $index] 0] != "clk" } {
    continue
  }
  dict set lengths $index [llength $flops]
  foreach name $flops {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "eco spares: chain $index names $name, which is not in the database"
    }
    dict lappend positions $index [center $inst]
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
set pool [dict size $islands]
dict for {index count} $quota {
  incr pool -$count
}
set extra {}
proc has_room { index } {
  return [expr {[dict get $::quota $index] > 0 || ($::pool > 0 && ![dict exists $::extra $index])}]
}
set chain_distance {}
dict for {island_index island} $islands {
  set point [list [dict get $island x] [dict get $island y]]
  dict for {index points} $positions {
    set best -1
    foreach position $points {
      set d [distance $position $point]
      if { $best < 0 || $d < $best } {
        set best $d
      }
    }
    dict set chain_distance $island_index $index $best
  }
}
set assigned {}
set waiting [dict keys $islands]
while { [llength $waiting] } {
  set chosen ""
  foreach island_index $waiting {
    set options [lsort -integer -index 0 [lmap {index d} [dict get $chain_distance $island_index] {
      expr {[has_room $index] ? [list $d $index] : [continue]}
    }]]
    if { ![llength $options] } {
      break
    }
    set regret [expr {[llength $options] > 1 ? [lindex $options 1 0] - [lindex $options 0 0] : 1e12}]
    if { $chosen == "" || $regret > $chosen_regret } {
      set chosen $island_index
      set chosen_regret $regret
      set chosen_chain [lindex $options 0 1]
    }
  }
  if { $chosen == "" } {
    break
  }
  dict set assigned $chosen $chosen_chain
  if { [dict get $quota $chosen_chain] > 0 } {
    dict incr quota $chosen_chain -1
  } else {
    dict set extra $chosen_chain 1
    incr pool -1
  }
  dict incr lengths $chosen_chain $flops_per_island
  set waiting [lsearch -all -inline -not -exact $waiting $chosen]
}

dict for {island_index island} $islands {
  if { ![dict exists $assigned $island_index] } {
    error "eco spares: island $island_index found no chain"
  }
}

set link_master [$db findMaster $::env(SPARE_LINK_MASTER)]
set link_count 0
set touched {}
set endpoints {}
proc touch { net } {
  if { $net != "NULL" } {
    dict set ::touched [$net getName] 1
  }
}

# LINK SLACK
# The first spare flop's scan input hangs on the predecessor's output net, which also drives that
# register's functional loads, so the wire to the island slows the predecessor's own paths. Each
# predecessor's setup slack at SS is read before any link is made.
set link_slack {}
dict for {index flops} $chains {
  foreach name $flops {
    set output [[$block findInst $name] findITerm QN]
    if { $output == "NULL" } {
      error "eco spares: $name has no QN pin"
    }
    set slack [get_property [sta::db_to_sta_pin $output] slack_max]
    dict set link_slack $name [expr {$slack eq "INF" ? 1e9 : $slack}]
  }
}
set link_margin $::env(SPARE_LINK_MARGIN)
set link_delay $::env(SPARE_LINK_DELAY)
set longest_link 0
set longest_link_slack "no"

# Each island's flops go in as one run ahead of the nearest flop of its chain that has a
# predecessor, so that no spare flop begins or ends a chain. The predecessor must keep the link
# margin after the link's wire delay. The first spare flop takes the successor's old scan input
# net, and the last drives the successor.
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
    set predecessor [lindex $flops [expr {$position - 1}]]
    set link_length [expr {double([distance [center [$block findInst $predecessor]] $point]) / $micron}]
    if { ![regexp {^spare_} $predecessor] && [dict get $link_slack $predecessor] < $link_margin + $link_delay * $link_length } {
      continue
    }
    set d [distance [center [$block findInst $name]] $point]
    if { $best < 0 || $d < $best_distance } {
      set best $position
      set best_distance $d
      set best_length $link_length
      set best_slack [expr {[regexp {^spare_} $predecessor] ? "a spare flop's" : [format "%.1f ps" [dict get $link_slack $predecessor]]}]
    }
  }
  if { $best < 0 } {
    error "eco spares: island $island_index finds no flop on chain $index whose predecessor keeps the link margin"
  }
  if { $best_length > $longest_link } {
    set longest_link $best_length
    set longest_link_slack $best_slack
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
  # The run leaves through an AND with the scan enable. In the functional mode the spare flops
  # take no clock, and the successor's scan input would then be an endpoint that no clocked path
  # reaches; the AND holds it at 0 there. It also drives the link, however long.
  set link_gate [place_spare spare_link_$link_count $link_master {*}[center $previous] link $island_index [dict get $island unit]]
  set link [odb::dbNet_create $block spare_link_${link_count}_net]
  [$link_gate findITerm A] connect $previous_net
  [$link_gate findITerm B] connect $scan_enable
  [$link_gate findITerm Y] connect $link
  set previous_net $link
  incr link_count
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
# Each gate's predicted clock at its spare flops against their window
set least_margin ""
set beyond 0
puts "eco spares: predicted spare flop clock at SS against the window of the registers within $::env(SPARE_NEIGHBOUR_REACH) um"
foreach gate $gates {
  lassign $gate inst leaf group low high time wire stub
  set margin [expr {min($time - $low, $high - $time)}]
  set least_margin [expr {$least_margin == "" ? $margin : min($least_margin, $margin)}]
  if { $margin < 0 } {
    incr beyond
  }
  puts [format "%s islands %s on %s, %.1f um of stub, %.1f um of gated wire, %.1f ps in %.1f to %.1f ps, margin %.1f ps" [$inst getName] \
    [join $group ,] [[lindex $leaf 0] getName] $stub $wire $time $low $high $margin]
}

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
  longest link [format %.1f $longest_link] um from a predecessor of $longest_link_slack setup slack,\
  $tied inputs tied, $link_count scan links through scan-enable gates, [llength $removed] fill cells removed,\
  [dict size $touched] start nets touched ($rerouted had wires),\
  spare flop clock predicted at least [format %.1f $least_margin] ps inside the window, $beyond gates outside"

# SUPPLIES
global_connect
write_db $::env(OUTPUT_ODB)
