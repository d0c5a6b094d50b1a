read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_fill { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

# NEW AND START CELLS
set new_cells {}
set start_status {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "NONE" } {
    lappend new_cells $inst
  } elseif { ![is_fill $inst] } {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
  }
}
set revision_ties {}
set spare_ties {}
foreach inst $new_cells {
  switch -glob [$inst getName] {
    revision_tie_* { lappend revision_ties $inst }
    revision_spare_tie_* { lappend spare_ties $inst }
  }
}
set new_registers {}
set file [open $::env(REGISTERS_FILE)]
foreach name [split [string trim [read $file]] "\n"] {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    error "eco place: new register $name is not in the database"
  }
  lappend new_registers $inst
}
close $file
puts "eco place: [llength $new_cells] new cells, [llength $new_registers] of them registers"

# STARTING POSITIONS
# Each new cell starts at the mean position of the cells that share its signal nets, and each
# new register is also drawn to the middle of its own unit's start cells. Clock, reset and scan
# enable nets, and nets of more than 40 pins, pull nothing.
set unit_sum {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "NONE" || [is_fill $inst] } {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  lassign [center $inst] x y
  if { [dict exists $unit_sum $unit] } {
    lassign [dict get $unit_sum $unit] sx sy count
    dict set unit_sum $unit [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
  } else {
    dict set unit_sum $unit [list $x $y 1]
  }
}

set neighbours {}
foreach inst $new_cells {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
      continue
    }
    set pins [$net getITerms]
    if { [llength $pins] > 40 } {
      continue
    }
    foreach other $pins {
      set other_inst [$other getInst]
      if { $other_inst != $inst } {
        lappend found $other_inst
      }
    }
  }
  dict set neighbours [$inst getName] $found
}

set position {}
set anchor {}
foreach inst $new_registers {
  set unit [lindex [split [$inst getName] .] 0]
  if { [dict exists $unit_sum $unit] } {
    lassign [dict get $unit_sum $unit] sx sy count
    dict set anchor [$inst getName] [list [expr {$sx / $count}] [expr {$sy / $count}]]
  }
}
for { set round 0 } { $round < 30 } { incr round } {
  set next {}
  foreach inst $new_cells {
    set name [$inst getName]
    set sx 0.0
    set sy 0.0
    set weight 0
    foreach other [dict get $neighbours $name] {
      set other_name [$other getName]
      if { [$other getPlacementStatus] != "NONE" } {
        lassign [center $other] x y
      } elseif { [dict exists $position $other_name] } {
        lassign [dict get $position $other_name] x y
      } else {
        continue
      }
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr weight
    }
    if { [dict exists $anchor $name] } {
      lassign [dict get $anchor $name] x y
      set pull [expr {max($weight, 1)}]
      set sx [expr {$sx + $pull * $x}]
      set sy [expr {$sy + $pull * $y}]
      incr weight $pull
    }
    if { $weight > 0 } {
      dict set next $name [list [expr {int($sx / $weight)}] [expr {int($sy / $weight)}]]
    }
  }
  set position $next
}
foreach inst $new_cells {
  set name [$inst getName]
  if { [lsearch -exact $spare_ties $inst] >= 0 } {
    continue
  }
  if { ![dict exists $position $name] } {
    error "eco place: $name has no placed neighbour to start from"
  }
  lassign [dict get $position $name] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# REVISION TIES
# Each revision tie is padded on its right by its spare's width, so that the legalizer keeps
# the site beside it free for the tie of the other value. The spare waits at its tie's place.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_of {}
foreach spare $spare_ties {
  regsub {^revision_spare_tie_} [$spare getName] revision_tie_ tie_name
  set tie [$block findInst $tie_name]
  if { $tie == "NULL" } {
    error "eco place: [$spare getName] has no tie $tie_name"
  }
  dict set spare_of $tie_name $spare
  set sites [expr { ([[$spare getMaster] getWidth] + $site_width - 1) / $site_width }]
  set_placement_padding -instances [get_cells $tie_name] -right $sites
  $spare setLocation {*}[$tie getLocation]
  $spare setPlacementStatus PLACED
}
if { [dict size $spare_of] != [llength $revision_ties] } {
  error "eco place: [llength $revision_ties] revision ties but [dict size $spare_of] spare ties"
}

# FILL
source flow/eco/fill.tcl
set fills [eco_take_fill]

# LEGALIZATION
# Start cells are locked, so that only the new cells move
foreach name [dict keys $start_status] {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement -max_displacement {60 20}
check_placement


set touched {}
if { [llength $new_registers] } {
  # CLOCKS
  # Each new register takes the nearest leaf of the core clock's tree that is not behind a
  # clock gate, and no leaf takes more than a few new loads. A leaf that also feeds clock gates
  # arrives early, by the gates' delay, so only leaves that clock registers and macros alone serve.
  set leaves {}
  foreach net [$block getNets] {
    if { ![regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]] } {
      continue
    }
    set driver ""
    set registers_only 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { ![regexp {^(SDF|fakeram)} [[[$iterm getInst] getMaster] getName]] } {
        set registers_only 0
      }
    }
    if { $driver != "" && $registers_only } {
      lappend leaves [list $net {*}[center $driver]]
    }
  }
  puts "eco place: [llength $leaves] leaves of the clk tree clock registers and macros alone"
  if { ![llength $leaves] } {
    error "eco place: no leaf of the clk tree found"
  }
  set leaf_load_limit $::env(CLOCK_LEAF_NEW_LOADS)
  set leaf_loads {}
  foreach inst $new_registers {
    lassign [center $inst] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net lx ly
      if { [dict exists $leaf_loads [$net getName]] && [dict get $leaf_loads [$net getName]] >= $leaf_load_limit } {
        continue
      }
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if { $best == "" || $distance < $best_distance } {
        set best $net
        set best_distance $distance
      }
    }
    if { $best == "" } {
      error "eco place: every clock leaf is full"
    }
    [$inst findITerm CLK] connect $best
    dict incr leaf_loads [$best getName]
    dict set touched [$best getName] 1
  }
  puts "eco place: new registers on [dict size $leaf_loads] clock leaves, at most $leaf_load_limit new loads each"

  # SCAN
  # The core chains of the start layout, in shift order. The new registers of each chain go in
  # as one run after the start flop nearest to their middle.
  set chains {}
  set chain_header {}
  set file [open $::env(SCAN_CHAINS_IN)]
  set current ""
  foreach line [split [read $file] "\n"] {
    if { [regexp {^chain ([0-9]+) (\S+) (\S+) ([0-9]+)$} $line -> index clock edge count] } {
      set current $index
      dict set chain_header $index [list $clock $edge]
      dict set chains $index {}
    } elseif { [string trim $line] != "" } {
      dict lappend chains $current [string map {\\ {}} [string trim $line]]
    }
  }
  close $file

  set chain_of {}
  set chain_flops {}
  dict for {index flops} $chains {
    if { [lindex [dict get $chain_header $index] 0] != "clk" } {
      continue
    }
    foreach name $flops {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        error "eco place: chain $index names $name, which is not in the database"
      }
      lappend chain_flops [list $inst $index {*}[center $inst]]
    }
  }

  # Each chain takes an equal share of the new registers, so that the chains stay balanced, and
  # each register goes to the nearest chain that still has room. Distances to a chain are read on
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
        dict lappend sampled $index [center [$block findInst $name]]
      }
      incr step
    }
  }
  set total [llength $new_registers]
  dict for {index length} $lengths {
    incr total $length
  }
  set chain_count [dict size $lengths]
  set quota {}
  set order [lsort -integer -index 1 [lmap {index length} $lengths { list $index $length }]]
  set extra [expr {$total % $chain_count}]
  foreach pair $order {
    lassign $pair index length
    set target [expr {$total / $chain_count + ($extra > 0 ? 1 : 0)}]
    if { $extra > 0 } {
      incr extra -1
    }
    dict set quota $index [expr {max(0, $target - $length)}]
  }

  set pairs {}
  foreach inst $new_registers {
    lassign [center $inst] x y
    dict for {index points} $sampled {
      set best -1
      foreach point $points {
        lassign $point fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if { $best < 0 || $distance < $best } {
          set best $distance
        }
      }
      lappend pairs [list $best $index [$inst getName]]
    }
  }
  set groups {}
  set assigned {}
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index name
    if { [dict exists $assigned $name] || [dict get $quota $index] <= 0 } {
      continue
    }
    dict set assigned $name $index
    dict set quota $index [expr {[dict get $quota $index] - 1}]
    dict lappend groups $index [$block findInst $name]
  }
  if { [dict size $assigned] != [llength $new_registers] } {
    error "eco place: [expr {[llength $new_registers] - [dict size $assigned]}] new registers found no chain"
  }

  # Scan enable from the nearest start flop of the register's own chain
  foreach inst $new_registers {
    lassign [center $inst] x y
    set index [dict get $assigned [$inst getName]]
    set best ""
    set best_distance 0
    foreach flop $chain_flops {
      lassign $flop other chain fx fy
      if { $chain != $index } {
        continue
      }
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if { $best == "" || $distance < $best_distance } {
        set best $other
        set best_distance $distance
      }
    }
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  }

  # A link leaves the start flop through a buffer of its own, so that the start flop's functional
  # net takes one small load, and so does any link longer than the span below, whose wire would
  # otherwise slow the flop that drives it.
  set link_span [expr {20 * $micron}]
  set link_count 0
  set link_buffers {}
  proc scan_link { from to always } {
    set net [[$from findITerm QN] getNet]
    dict set ::touched [$net getName] 1
    lassign [center $from] fx fy
    lassign [center [$to getInst]] tx ty
    if { !$always && abs($fx - $tx) + abs($fy - $ty) <= $::link_span } {
      $to connect $net
      return
    }
    set buffer [odb::dbInst_create $::block [$::db findMaster BUFx2_ASAP7_75t_R] eco_scan_link_$::link_count]
    set link [odb::dbNet_create $::block eco_scan_link_net_$::link_count]
    incr ::link_count
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $link
    $to connect $link
    $buffer setLocation [lindex [$from getLocation] 0] [lindex [$from getLocation] 1]
    $buffer setPlacementStatus PLACED
    lappend ::link_buffers $buffer
    dict set ::touched [$link getName] 1
  }

  dict for {index members} $groups {
    set sx 0
    set sy 0
    foreach inst $members {
      lassign [center $inst] x y
      incr sx $x
      incr sy $y
    }
    set mx [expr {$sx / [llength $members]}]
    set my [expr {$sy / [llength $members]}]
    set best ""
    set best_distance 0
    foreach flop $chain_flops {
      lassign $flop inst chain fx fy
      if { $chain != $index } {
        continue
      }
      set distance [expr {abs($fx - $mx) + abs($fy - $my)}]
      if { $best == "" || $distance < $best_distance } {
        set best $inst
        set best_distance $distance
      }
    }
    set flops [dict get $chains $index]
    set position [lsearch -exact $flops [string map {\\ {}} [$best getName]]]
    if { $position < 0 } {
      error "eco place: [$best getName] is not in chain $index"
    }
    if { $position == [llength $flops] - 1 } {
      error "eco place: chain $index would take new flops after its last flop"
    }
    set successor [$block findInst [lindex $flops [expr {$position + 1}]]]

    # Nearest-neighbour order from the start flop
    set ordered {}
    set left $members
    lassign [center $best] px py
    while { [llength $left] } {
      set pick 0
      set pick_distance -1
      for { set i 0 } { $i < [llength $left] } { incr i } {
        lassign [center [lindex $left $i]] x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if { $pick_distance < 0 || $distance < $pick_distance } {
          set pick $i
          set pick_distance $distance
        }
      }
      set inst [lindex $left $pick]
      lappend ordered $inst
      lassign [center $inst] px py
      set left [lreplace $left $pick $pick]
    }

    set previous $best
    foreach inst $ordered {
      scan_link $previous [$inst findITerm SI] [expr {$previous == $best}]
      set previous $inst
    }
    set successor_input [$successor findITerm SI]
    dict set touched [[$successor_input getNet] getName] 1
    $successor_input disconnect
    scan_link $previous $successor_input 0
    set names [lmap inst $ordered { string map {\\ {}} [$inst getName] }]
    dict set chains $index [concat [lrange $flops 0 $position] $names [lrange $flops [expr {$position + 1}] end]]
    puts "eco place: chain $index takes [llength $ordered] new flops after [$best getName]"
  }

  puts "eco place: $link_count scan links through buffers of their own"
  detailed_placement -max_displacement {60 20}
  check_placement
} else {
  set link_buffers {}
  puts "eco place: no new registers, so no clock or scan connection changes"
}

# Each spare tie takes the padded site on its tie's right, in the same row and orientation
dict for {tie_name spare} $spare_of {
  set tie [$block findInst $tie_name]
  set_placement_padding -instances [get_cells $tie_name] -right 0
  $spare setOrient [$tie getOrient]
  $spare setLocation [[$tie getBBox] xMax] [lindex [$tie getLocation] 1]
  $spare setPlacementStatus PLACED
}
check_placement
foreach inst [concat $revision_ties $spare_ties] {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] == "SIGNAL" } {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
puts "eco place: [llength $revision_ties] revision ties, each with its spare tie beside it, dont_touch"

set removed [eco_return_fill $fills eco_fill_ $::env(FILL_CELLS) [concat $new_cells $link_buffers]]
foreach {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
puts "eco place: [llength $removed] of [llength $fills] fill cells removed"
global_connect
set file [open $::env(REMOVED_FILL_FILE) w]
puts $file [join $removed "\n"]
close $file

if { [llength $new_registers] } {
  set file [open $::env(SCAN_CHAINS_OUT) w]
  dict for {index flops} $chains {
    lassign [dict get $chain_header $index] clock edge
    puts $file "chain $index $clock $edge [llength $flops]"
    foreach name $flops {
      puts $file "  [string map {\[ \\\[ \] \\\]} $name]"
    }
  }
  close $file
} else {
  file copy -force $::env(SCAN_CHAINS_IN) $::env(SCAN_CHAINS_OUT)
}

# WIRES
# Every net with a new pin, or one that lost a pin, is routed again from scratch
set file [open $::env(REWIRED_NETS_FILE)]
foreach name [split [string trim [read $file]] "\n"] {
  if { [$block findNet $name] == "NULL" } {
    error "eco place: rewired net $name is not in the database"
  }
  dict set touched $name 1
}
close $file
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] == "SIGNAL" } {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco place: [dict size $touched] nets touched, $rerouted of them had wires"
set file [open $::env(TOUCHED_NETS_FILE) w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file
write_db $::env(OUTPUT_ODB)
