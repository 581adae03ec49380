source [file join [file dirname [info script]] load.tcl]

read_db $results_dir/6_eco.odb
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# The soft blockages at the channel mouths served placement only. Left in, they would be
# streamed to the GDS as shapes on a layer of their own.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# Cells added by repair, the tree and fill are tied to the supplies once more.
global_connect

# The netlist leaves out the filler and tap cells, which have no logic and only supply pins.
write_db $final_dir/pme.odb
write_def $final_dir/pme.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $final_dir/pme.v
