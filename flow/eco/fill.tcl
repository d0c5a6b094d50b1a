# Fill cells are taken out before cells move, and put back under their own names and places
# wherever none of the new or changed cells has come to stand. Gaps left over take new fill.
proc eco_is_fill { inst } {
  return [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc eco_take_fill {} {
  set fills {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [eco_is_fill $inst] } {
      lappend fills [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }
  return $fills
}

proc eco_return_fill { fills prefix masters cells } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken {}
  foreach inst $cells {
    set box [$inst getBBox]
    for { set y [$box yMin] } { $y < [$box yMax] } { incr y $row_height } {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
  set removed {}
  foreach fill $fills {
    lassign $fill name master x y orient
    set width [[$db findMaster $master] getWidth]
    set clash 0
    if { [dict exists $taken $y] } {
      foreach span [dict get $taken $y] {
        lassign $span low high
        if { $x < $high && $x + $width > $low } {
          set clash 1
          break
        }
      }
    }
    if { $clash } {
      lappend removed $name
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  filler_placement -prefix $prefix $masters
  return $removed
}
