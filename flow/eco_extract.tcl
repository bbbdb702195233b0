# ECO, first step: parasitics of the routed database, in a session of its own
#
# extract_parasitics rewrites every wire that it reads and drops the router's patches: on
# pass7-160's routed database 283,807 patch rectangles fell to 2,227, and an incremental route
# after an extraction in the same session began with 1.76 million violations. The extraction
# therefore runs here, and writes only the SPEF; eco.tcl reads the routed database from disk
# again, with its wires as the router left them, and reads this SPEF into each corner.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco.spef
puts "eco_extract: done"
