source [file join [file dirname [info script]] load.tcl]

read_db $::env(FINAL_DIR)/pme.odb
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# PARASITICS
# The platform's extraction rules hold one process corner, so every corner takes this file.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/pme.spef

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff_dir/pme.lef
