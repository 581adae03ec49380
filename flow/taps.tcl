set tap [$db findMaster $tap_master]
set tap_width [$tap getWidth]
set reach [expr {round($tap_reach * $dbu)}]

set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y [expr {$x + $tap_width / 2}]
  }
}

# Row pieces that the tap command leaves without a tap within reach (the narrow rows between
# facing banks among them) get taps here, so that every site lies within reach of one.
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x_min [$box xMin]
  set x_max [$box xMax]
  set centres {}
  foreach x [expr {[dict exists $taps_by_row $y] ? [dict get $taps_by_row $y] : {}}] {
    if {$x >= $x_min && $x <= $x_max} {
      lappend centres $x
    }
  }
  set centres [lsort -integer $centres]
  set covered $x_min
  set wanted {}
  foreach x [concat $centres [list [expr {$x_max + $reach}]]] {
    while {$x - $reach > $covered && $covered < $x_max} {
      set position [expr {min($covered + $reach - $tap_width / 2, $x_max - $tap_width)}]
      set position [expr {$x_min + (($position - $x_min) / [$row getSpacing]) * [$row getSpacing]}]
      lappend wanted $position
      set covered [expr {$position + $tap_width / 2 + $reach}]
    }
    set covered [expr {max($covered, $x + $reach)}]
  }
  foreach position $wanted {
    set inst [odb::dbInst_create $block $tap "ROW_TAP_[incr added]"]
    $inst setOrient [$row getOrient]
    $inst setLocation $position $y
    $inst setPlacementStatus LOCKED
  }
}
puts "taps added to rows that had none within reach: $added"
