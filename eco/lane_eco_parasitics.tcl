set build $::env(BUILD)
source flow/read_lefs.tcl
read_def $::env(ROUTED_DEF)
source flow/extraction.tcl

# EXTRACTION
# As sign-off extracts, with one process corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_routed.spef
