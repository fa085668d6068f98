# Extraction of the final database for one corner, as the final stage extracts it
source flow/load.tcl
read_db $build/6_final.odb

# The kit's rules hold one RC model, so every corner reads model 0, as in the final stage.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
