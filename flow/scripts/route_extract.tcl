# Extraction of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(OBS_EXTRACT_INPUT).odb $::env(OBS_EXTRACT_INPUT).sdc

# Extract the routed wires as sign-off does
# Sign-off gives the cut layers the platform's via resistances, in ohms a cut, before extraction,
# and one set of rules serves both corners. The extractor rewrites every wire in its own order and
# drops most of the router's patches (on route_p6's first route, 192,348 patch rectangles became
# 2,067), so this session writes the parasitics alone and never the database.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(OBS_EXTRACT_SPEF)
