# CORNER
# A view holds one corner, so each corner is written in a session of its own. With two corners
# loaded, the fast view took the slow clock-to-output and would hide hold misses at the top.
set timing_corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] load.tcl]

read_db $::env(FINAL_DIR)/pme.odb
set handoff_dir $::env(HANDOFF_DIR)
read_spef $handoff_dir/pme.spef

# CONSTRAINTS
# The views come from a copy of the func constraints without set_driving_cell, because the
# driver's delay would otherwise enter every arc of the model. The tree is built, so the clocks
# are propagated and the arcs carry the insertion delay from the clock pins.
set sdc_copy $::env(VIEWS_WORK)
file mkdir $sdc_copy
foreach file [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set target [open $sdc_copy/[file tail $file] w]
  puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $target
}
set ::clock_tree_built 1
read_sdc $sdc_copy/[file tail $::env(SDC_FILE)]

# MODEL
write_timing_model -library_name pme_$::env(VIEW_CORNER) $handoff_dir/pme_$::env(VIEW_CORNER).lib
