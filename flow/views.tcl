# A view holds one corner, so each corner is written in a session of its own. With two corners
# loaded, the fast view took the slow clock-to-output and would hide hold misses at the top.
set timing_corners [list $::env(VIEW_CORNER)]
source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/6_eco.odb
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

# CONSTRAINTS
# The views come from a copy of the func constraints without set_driving_cell, because the
# driver's delay would otherwise enter every arc of the model.
set sdc_copy $views_dir/sdc
file mkdir $sdc_copy
foreach file [glob [file dirname $::env(SDC_FILE)]/*.sdc] {
  set source [open $file]
  set lines [split [read $source] \n]
  close $source
  set target [open $sdc_copy/[file tail $file] w]
  puts $target [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $target
}
read_sdc $sdc_copy/[file tail $::env(SDC_FILE)]
read_spef $results_dir/6_eco.spef

# VIEWS
write_timing_model -library_name pme_$::env(VIEW_CORNER) $views_dir/pme_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/pme.lef
  write_verilog -remove_cells [concat $fill_cells $tap_master] $views_dir/pme.v
  file copy -force $results_dir/6_eco.spef $views_dir/pme.spef
}
