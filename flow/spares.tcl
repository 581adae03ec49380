# SITES
set site_width [[[$db findMaster $tap_master] getSite] getWidth]
set row_step [[[$db findMaster $tap_master] getSite] getHeight]
set core [$block getCoreArea]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# REGISTERS
# Other registers are counted by bins of the lattice pitch, which keeps the cover quick.
set control_points {}
set register_bins [dict create]
set bin [expr {round($spare_grid_x * $dbu)}]
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set point [cell_centre $inst]
  dict set register_bins [lmap value $point {expr {$value - $value % $bin}}] 1
  set name [plain_name [$inst getName]]
  set control 0
  foreach pattern $spare_control_registers {
    if {[regexp $pattern $name] && ![regexp $spare_control_exclude $name]} {
      set control 1
    }
  }
  if {[regexp $spare_stream_registers $name] && ![regexp $spare_stream_exclude $name]} {
    set control 1
  }
  if {$control} {
    lappend control_points [concat $point [list $name]]
  }
}
set register_points [lmap point [dict keys $register_bins] {lmap value $point {expr {$value + $bin / 2}}}]
puts "spare groups: [llength $control_points] control registers, other registers in [llength $register_points] bins"

# KEEP-OUTS
# Macros with their halos, and the facing gaps of the bank pairs from a little below the banks to
# their tops, where the merge loops and their hold buffers lie. The reread channel between the
# segment buffers takes a group only for registers that no place outside it can reach.
set halo [expr {round($macro_halo * $dbu)}]
set keep_outs {}
foreach cell [get_cells -filter "ref_name==$bank_master || ref_name==$buffer_master" *] {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set banks {}
foreach cell [get_cells -filter "ref_name==$bank_master" *] {
  lappend banks [sta::sta_to_db_inst $cell]
}
set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $banks]
set loop_margin [expr {round($spare_loop_margin * $dbu)}]
foreach {west east} $banks {
  lappend keep_outs [list [[$west getBBox] xMax] [expr {[[$west getBBox] yMin] - $halo - $loop_margin}] \
    [[$east getBBox] xMin] [expr {[[$west getBBox] yMax] + $halo}]]
}
set buffers {}
foreach cell [get_cells -filter "ref_name==$buffer_master" *] {
  lappend buffers [sta::sta_to_db_inst $cell]
}
lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $buffers] buffer_a buffer_b
set channel [list [list [[$buffer_a getBBox] xMax] [[$buffer_a getBBox] yMin] [[$buffer_b getBBox] xMin] [[$buffer_a getBBox] yMax]]]

proc blocked {box keep_outs} {
  lassign $box x1 y1 x2 y2
  foreach area $keep_outs {
    lassign $area a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

# GROUP SHAPE
# The mix is dealt into two rows, each cell into the narrower row so far.
set masters {}
dict for {name count} $spare_mix {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare master $name not found"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend masters $master
  }
}
set rows_of_group {{} {}}
set widths {0 0}
foreach master $masters {
  set row [expr {[lindex $widths 1] < [lindex $widths 0] ? 1 : 0}]
  lset rows_of_group $row [concat [lindex $rows_of_group $row] [list $master]]
  lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
}
set group_width [tcl::mathfunc::max {*}$widths]
set group_height [expr {2 * $row_step}]

# FREE SITES
# A group takes a place whose two rows are free of taps across its width, sliding up to a few
# sites from its lattice point. The legalization that follows moves other cells off it.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

proc free_place {x y keep_outs} {
  global taps_by_row group_width row_step site_width row_orient core spare_slide
  set steps 0
  for {set step 1} {$step <= $spare_slide} {incr step} {
    lappend steps $step [expr {-$step}]
  }
  foreach step $steps {
    set left [expr {$x + $step * $site_width}]
    set right [expr {$left + $group_width}]
    if {$left < [$core xMin] || $right > [$core xMax] || $y + 2 * $row_step > [$core yMax]
        || ![dict exists $row_orient $y] || ![dict exists $row_orient [expr {$y + $row_step}]]} {
      continue
    }
    if {[blocked [list $left $y $right [expr {$y + 2 * $row_step}]] $keep_outs]} {
      continue
    }
    set clear 1
    foreach row_y [list $y [expr {$y + $row_step}]] {
      foreach tap [expr {[dict exists $taps_by_row $row_y] ? [dict get $taps_by_row $row_y] : {}}] {
        if {[lindex $tap 0] < $right && $left < [lindex $tap 1]} {
          set clear 0
        }
      }
    }
    if {$clear} {
      return $left
    }
  }
  return ""
}

# CANDIDATES
set candidates {}
set channel_candidates {}
set pitch_x [expr {round($spare_grid_x * $dbu)}]
set pitch_y [expr {round($spare_grid_y * $dbu)}]
for {set y [expr {[$core yMin] + $row_step}]} {$y + $group_height <= [$core yMax]} {incr y $pitch_y} {
  for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x + $group_width <= [$core xMax]} {incr x $pitch_x} {
    set site_x [expr {$x - ($x - [$core xMin]) % $site_width}]
    set left [free_place $site_x $y [concat $keep_outs $channel]]
    if {$left ne ""} {
      lappend candidates [list [expr {$left + $group_width / 2}] [expr {$y + $row_step}] $left $y]
      continue
    }
    set left [free_place $site_x $y $keep_outs]
    if {$left ne ""} {
      lappend channel_candidates [list [expr {$left + $group_width / 2}] [expr {$y + $row_step}] $left $y]
    }
  }
}
puts "spare groups: [llength $candidates] free places on a $spare_grid_x x $spare_grid_y um lattice,\
  [llength $channel_candidates] more in the reread channel"

# COVER
# Greedy cover: the place that brings the most points within reach, until every point is. The
# candidate sets are tried in order, each for the points that the ones before could not reach,
# and a point that none reaches takes its nearest place within the last reach.
proc cover {points reach candidate_sets chosen {last_reach 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {round($reach * $dbu)}]
  set last_reach [expr {round($last_reach * $dbu)}]
  set open {}
  foreach point $points {
    set near 0
    foreach place $chosen {
      if {[manhattan $point $place] <= $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend open $point
    }
  }
  set taken [dict create]
  set added {}
  foreach candidates $candidate_sets {
    set reached [dict create]
    set index 0
    foreach place $candidates {
      set list {}
      set number 0
      foreach point $open {
        if {![dict exists $taken $number] && [manhattan $point $place] <= $reach} {
          lappend list $number
        }
        incr number
      }
      dict set reached $index $list
      incr index
    }
    while {[dict size $taken] < [llength $open]} {
      set best -1
      set best_count 0
      dict for {index list} $reached {
        set count 0
        foreach number $list {
          if {![dict exists $taken $number]} {
            incr count
          }
        }
        if {$count > $best_count} {
          set best $index
          set best_count $count
        }
      }
      if {$best < 0} {
        break
      }
      foreach number [dict get $reached $best] {
        dict set taken $number 1
      }
      dict unset reached $best
      lappend added [lindex $candidates $best]
    }
  }
  # Each point still open takes the nearest place of any set, if that lies within the last reach.
  set all_candidates [concat {*}$candidate_sets]
  for {set number 0} {$number < [llength $open]} {incr number} {
    if {[dict exists $taken $number]} {
      continue
    }
    set point [lindex $open $number]
    set nearest ""
    set distance 1e12
    foreach place $all_candidates {
      if {[manhattan $point $place] < $distance} {
        set nearest $place
        set distance [manhattan $point $place]
      }
    }
    if {$nearest eq "" || $distance > $last_reach} {
      continue
    }
    lappend added $nearest
    for {set other 0} {$other < [llength $open]} {incr other} {
      if {[manhattan [lindex $open $other] $nearest] <= $last_reach} {
        dict set taken $other 1
      }
    }
  }
  if {[dict size $taken] < [llength $open]} {
    set far {}
    for {set number 0} {$number < [llength $open]} {incr number} {
      if {![dict exists $taken $number]} {
        lassign [lindex $open $number] x y name
        lappend far [string trim [format "%.1f %.1f %s" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name]]
      }
    }
    error "[llength $far] points lie beyond [expr {$reach / double($dbu)}] um of every free place: [lrange $far 0 4]"
  }
  return $added
}

proc too_close {place chosen} {
  global spare_spacing dbu
  foreach other $chosen {
    if {[manhattan $place $other] < $spare_spacing * $dbu} {
      return 1
    }
  }
  return 0
}

# GROUPS
# Control registers are covered first, then any register still out of reach, and the rest of the
# plan's groups are spread. A control register that no place reaches within the placement's reach
# takes its nearest place within the plan's full reach, which the later steps may then use up.
set chosen [cover $control_points $spare_place_reach [list $candidates $channel_candidates] {} $spare_reach]
set control_groups [llength $chosen]
set free {}
set channel_free {}
foreach place $candidates {
  if {![too_close $place $chosen]} {
    lappend free $place
  }
}
foreach place $channel_candidates {
  if {![too_close $place $chosen]} {
    lappend channel_free $place
  }
}
set chosen [concat $chosen [cover $register_points $spare_register_place_reach [list $free $channel_free] $chosen]]
set needed [llength $chosen]
if {$needed > $spare_groups} {
  error "the spare plan has $spare_groups groups, and the registers need $needed"
}

# The remaining groups go to the places farthest from any group, among those near registers.
set spread_reach [expr {round($spare_spread_reach * $dbu)}]
set near_registers {}
foreach place $candidates {
  foreach point $register_points {
    if {[manhattan $place $point] <= $spread_reach} {
      lappend near_registers $place
      break
    }
  }
}
while {[llength $chosen] < $spare_groups} {
  set best ""
  set best_distance -1
  foreach place $near_registers {
    set distance 1e12
    foreach other $chosen {
      set distance [expr {min($distance, [manhattan $place $other])}]
    }
    if {$distance > $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  lappend chosen $best
}
puts "spare groups: $control_groups for control registers, [expr {$needed - $control_groups}] for other registers,\
  [expr {$spare_groups - $needed}] spread, $spare_groups in all"

# INSTANCES
# Cells are placed FIRM. Inputs, the spare flops' clock pins among them, go to the tie-low cell of
# their group, and no output but the ties' is connected.
set group 0
foreach place [lsort -integer -index 1 [lsort -integer -index 0 $chosen]] {
  lassign $place - - left bottom
  set prefix [format "%s%02d_" $spare_prefix $group]
  set tie_net [odb::dbNet_create $block "${prefix}low"]
  set high_net [odb::dbNet_create $block "${prefix}high"]
  set cells {}
  set tie ""
  for {set row 0} {$row < 2} {incr row} {
    set y [expr {$bottom + $row * $row_step}]
    set x $left
    foreach master [lindex $rows_of_group $row] {
      set name [string tolower [regsub {_ASAP7.*$} [$master getName] {}]]
      set inst [odb::dbInst_create $block $master "$prefix${name}_[llength $cells]"]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend cells $inst
      if {[$master getName] eq $spare_tie_master} {
        set tie $inst
      }
      incr x [$master getWidth]
    }
  }
  if {$tie eq ""} {
    error "the spare mix has no $spare_tie_master"
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$inst eq $tie && [$iterm isOutputSignal]} {
        $iterm connect $tie_net
      } elseif {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq $spare_tie_high_master} {
        $iterm connect $high_net
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  incr group
}
set_dont_touch [get_cells $spare_prefix*]
set_dont_touch [get_nets $spare_prefix*]
global_connect
