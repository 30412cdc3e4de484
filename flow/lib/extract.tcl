source flow/kasos_efc/setup.tcl
source flow/lib/flow.tcl

# Extraction changes the wires in memory, so it runs in a session of its own that saves no database.
load_stage $build_dir/$::env(STAGE).odb
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$::env(STAGE).spef
