# MERGE LOOPS
# A lane's merge loop ends at its bank's write pins and at the lane registers that take the bank's
# read data in the same cycle (the forwarding registers). It starts at the bank's read port and at
# every register of the lane. The loop cells are the logic between the two.
proc pins_named {cell patterns} {
  set found {}
  set prefix_length [string length [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell] {
    set port [string range [get_full_name $pin] [expr {$prefix_length + 1}] end]
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        lappend found $pin
        break
      }
    }
  }
  return $found
}

proc is_slvt {cell} {
  return [string match *_SL [get_property $cell ref_name]]
}

# One dict a lane, in lane order: bank, starts, ends and cells.
proc merge_loops {} {
  global bank_master bank_count
  set banks {}
  foreach cell [get_cells -filter "ref_name==$bank_master" *] {
    lappend banks [list [get_full_name $cell] $cell]
  }
  set banks [lsort -dictionary -index 0 $banks]
  if {[llength $banks] != $bank_count} {
    error "expected $bank_count banks, found [llength $banks]"
  }

  set registers [all_registers -cells]
  set loops {}
  foreach item $banks {
    lassign $item bank bank_cell
    set lane_prefix [join [lrange [split $bank .] 0 end-2] .]
    set lane_registers {}
    set in_lane [dict create]
    foreach cell $registers {
      if {[string first "$lane_prefix." [get_full_name $cell]] == 0 && $cell ne $bank_cell} {
        lappend lane_registers $cell
        dict set in_lane $cell 1
      }
    }
    set write_pins [pins_named $bank_cell {wdata_in* wmask_in* waddr_in* wen_in}]
    set read_pins [pins_named $bank_cell {rdata_out*}]
    set forwarding {}
    foreach pin [get_fanout -from $read_pins -endpoints_only -flat] {
      if {[dict exists $in_lane [get_cells -of_objects $pin]]} {
        lappend forwarding $pin
      }
    }
    set ends [concat $write_pins $forwarding]

    set downstream [dict create]
    foreach cell [get_fanout -from [concat $read_pins [get_pins -of_objects $lane_registers -filter "direction==output"]] -only_cells -flat] {
      dict set downstream $cell 1
    }
    set cells {}
    foreach cell [get_fanin -to $ends -only_cells -flat] {
      if {[dict exists $downstream $cell] && ![dict exists $in_lane $cell] && $cell ne $bank_cell} {
        lappend cells $cell
      }
    }
    lappend loops [dict create bank $bank starts [concat [list $bank_cell] $lane_registers] ends $ends cells $cells]
  }
  return $loops
}

# Swaps loop cells from SLVT to their LVT twins, most slack first, until each loop's SLVT share is
# at most the target or the next cell has less slack than the margin (ps). The twins have the same
# footprint and pins, so no placement or wire changes. Returns the number of cells swapped.
proc swap_loop_slvt {target margin} {
  set swapped 0
  foreach loop [merge_loops] {
    set cells [dict get $loop cells]
    set candidates {}
    foreach cell $cells {
      if {[is_slvt $cell]} {
        set slack 1e9
        foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
          set slack [expr {min($slack, [get_property $pin slack_max])}]
        }
        lappend candidates [list $slack [get_full_name $cell] [get_property $cell ref_name]]
      }
    }
    set excess [expr {[llength $candidates] - int(floor($target * [llength $cells]))}]
    foreach item [lsort -real -decreasing -index 0 $candidates] {
      lassign $item slack name master
      if {$excess <= 0 || $slack < $margin} {
        break
      }
      if {![replace_cell $name [regsub {_SL$} $master _L]]} {
        error "$name could not take the LVT twin of $master"
      }
      incr swapped
      incr excess -1
    }
    if {$excess > 0} {
      puts "[dict get $loop bank]: $excess SLVT cells over the target, without the margin to swap"
    }
  }
  return $swapped
}

# OTHER HARD LOOPS
# Registers that feed themselves within one cycle and may not be split: the hysteresis state of
# each level, the assembler's reference state, and the accumulator slices of the six statistics
# units (one line for each of count, sum and sum of squares, over every unit and slice).
set hard_loop_patterns {
  "hysteresis L10"  {^u_cross[.]state_high\[0\]}
  "hysteresis L50"  {^u_cross[.]state_high\[1\]}
  "hysteresis L90"  {^u_cross[.]state_high\[2\]}
  "assembler state" {^u_assemble[.](rise10|fall90|rise50|fall50)(_valid)?[\[$]}
  "accumulator count" {^stats\[[0-9]\][.]u_stats[.]g_acc\[0\][.](total|g_slice\[[0-9]+\][.]g_lower[.]carry_out)}
  "accumulator sum"   {^stats\[[0-9]\][.]u_stats[.]g_acc\[1\][.](total|g_slice\[[0-9]+\][.]g_lower[.]carry_out)}
  "accumulator sum of squares" {^stats\[[0-9]\][.]u_stats[.]g_acc\[2\][.](total|g_slice\[[0-9]+\][.]g_lower[.]carry_out)}
}

# One dict a loop: name and registers.
proc hard_loops {} {
  global hard_loop_patterns
  set registers [all_registers -cells]
  set loops {}
  foreach {name pattern} $hard_loop_patterns {
    set members {}
    foreach cell $registers {
      if {[regexp $pattern [string map {\\ {}} [get_full_name $cell]]]} {
        lappend members $cell
      }
    }
    if {[llength $members] == 0} {
      error "hard loop $name: no register matches $pattern"
    }
    lappend loops [dict create name $name registers $members]
  }
  return $loops
}
