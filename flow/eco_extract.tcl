source [file join [file dirname [info script]] setup.tcl]

# ECO_STAGE names the routed database to extract: 5_2_route for the first
# ECO round, 5_3_eco for the timing round. The SPEF takes its name.
set stage $::env(ECO_STAGE)
read_db $flow_dir/$stage.odb

# EXTRACTION
# A session of its own, since extraction drops the router's patches from the
# database that the ECO round then edits and writes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$stage.spef
