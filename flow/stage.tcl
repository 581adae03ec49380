set timing_scenes $timing_corners

proc standard_cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr count
    }
  }
  return $count
}

# Runtime, cells and slack in each scene, to the log and to a file.
proc report_stage {file title start cells_before} {
  global timing_scenes
  set cells [standard_cell_count]
  set lines [list $title \
    [format "runtime %d s" [expr {[clock seconds] - $start}]] \
    [format "cells %d (%+d in this stage)" $cells [expr {$cells - $cells_before}]]]
  foreach scene $timing_scenes {
    lappend lines [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $scene \
      [worst_slack -max -corner $scene] [total_negative_slack -max -corner $scene] \
      [worst_slack -min -corner $scene] [total_negative_slack -min -corner $scene]]
  }
  set channel [open $file w]
  foreach line $lines {
    puts $line
    puts $channel $line
  }
  close $channel
}

# HOLD REPAIR
# The kit's delay cells fall under the weak-cell pattern of dont_use_cells. They are freed for hold
# repair alone, so that no other repair reaches for a slow cell. HOLD_REPAIR_OPTIONS carries the
# router's option that pads no end beyond the margin, because each stage's margin already covers
# what the later stages move.
proc repair_hold {margin args} {
  global hold_delay_cells
  set options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $margin -skip_pin_swap {*}$options {*}$args
  set_dont_use $hold_delay_cells
}

# SHIFT MODE HOLD
# The func mode holds scan_en at 0 and takes the reset pins off hold, so the scan enable pins
# and the reset bypass are hold checked only in the shift mode. Its scenes join the session
# for a last hold repair. Setup in the shift mode is its own check and may be broken by it,
# so no setup repair may follow in the same session.
proc repair_shift_hold {parasitics margin} {
  global timing_corners timing_scenes liberty_files
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  foreach corner $timing_corners {
    define_scene shift_$corner -mode shift -liberty [dict get $liberty_files $corner]
    lappend timing_scenes shift_$corner
  }
  {*}$parasitics
  repair_hold $margin -allow_setup_violations
}
