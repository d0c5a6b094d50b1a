# HOLD PADDING AT THE SRAM INPUTS
# Counts the delay cells and buffers that lie between each SRAM data, address and control pin
# and the register or logic that drives it.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set pins 0
set padded 0
set delay_cells 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm isClocked] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    incr pins
    set found 0
    for { set depth 0 } { $depth < 50 } { incr depth } {
      set driver ""
      foreach candidate [$net getITerms] {
        if { [$candidate isOutputSignal] } {
          set driver $candidate
        }
      }
      if { $driver == "" } {
        break
      }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if { ![regexp {^(HB|BUF)} [$master getName] -> kind] } {
        break
      }
      if { $kind == "HB" } {
        incr delay_cells
        set found 1
      } else {
        incr buffers
      }
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
      set net [[$cell findITerm A] getNet]
      if { $net == "NULL" } {
        break
      }
    }
    incr padded $found
  }
}
if { $pins == 0 } {
  error "no SRAM input pins found"
}

set report [open $::env(REPORT_FILE) w]
puts $report "SRAM input pins                  $pins"
puts $report "pins behind delay cells          $padded"
puts $report "delay cells on those paths       $delay_cells"
puts $report "buffers on those paths           $buffers"
puts $report [format "their area                       %.1f um2" $area]
close $report
