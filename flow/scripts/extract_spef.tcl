# Parasitics of a routed database in a session of its own, written as SPEF and nothing else.
# OpenRCX re-encodes every wire of the database in memory as it extracts, and the re-encoded wires
# lose the router's patch rectangles and keep stubs that the GDS writer shortens: on run 014 a
# database written after the extraction read 33,056 V1 end-cap misses in the sign-off's DRC and 23
# wire pieces missing from the GDS. The stages that edit a routed database read this file instead.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(EXTRACT_OUTPUT)
puts "extract: $::env(EXTRACT_INPUT) to $::env(EXTRACT_OUTPUT), no database written"
