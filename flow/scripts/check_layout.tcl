# CONNECTIVITY OF A ROUTED LAYOUT
# Prints 'MISS GROUP: text' for each net with two or more pins and no wire, each cell supply
# pin on no supply net, and each macro or cell left unplaced; exits 1 on any miss.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set misses 0

proc miss { group text } {
  global misses
  puts "MISS $group: $text"
  incr misses
}

# SIGNAL NETS
set routed 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if { $pins < 2 } {
    continue
  }
  if { [$net getWire] == "NULL" } {
    miss unrouted "[$net getName] ($pins pins) has no wire"
  } else {
    incr routed
  }
}

# SUPPLY PINS AND PLACEMENT
set cells 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    miss placement "[$inst getName] is not placed"
  }
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $type } {
      miss supply "[$inst getName] pin [[$iterm getMTerm] getName] is on no [string tolower $type] net"
    }
  }
  incr cells
}

puts "FIGURE routed_nets $routed"
puts "FIGURE instances $cells"
if { $misses > 0 } {
  puts "check_layout: $misses misses in $::env(ODB_FILE)"
  exit 1
}
puts "check_layout: every net routed, every supply pin connected, every instance placed in $::env(ODB_FILE)"
