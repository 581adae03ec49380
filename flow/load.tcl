set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(FLOW_HOME)/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
}

# TECHNOLOGY AND CELLS
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/$bank_master.lef
read_lef $platform_dir/lef/$buffer_master.lef

# CORNERS
# Placement times the slow corner alone. The stages from the clock tree on set timing_corners to
# {slow fast} before sourcing this file, and the SRAMs bring their typical view to both. The
# hand-off views take one corner a session, typical among them.
# The cell libraries go first because the first one read sets the time unit (ps).
if {![info exists timing_corners]} {
  set timing_corners slow
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
set liberty_files [dict create]
foreach corner $timing_corners {
  set process [dict get {slow SS fast FF typical TT} $corner]
  foreach vt {RVT LVT SLVT} {
    dict lappend liberty_files $corner \
      $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib \
      $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
  }
  dict lappend liberty_files $corner $platform_dir/lib/NLDM/$bank_master.lib $platform_dir/lib/NLDM/$buffer_master.lib
  foreach file [dict get $liberty_files $corner] {
    if {[llength $timing_corners] > 1} {
      read_liberty -corner $corner $file
    } else {
      read_liberty $file
    }
  }
}

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir
