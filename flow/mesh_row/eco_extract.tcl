# Row ECO, first session: net names, then extraction
#
# Extraction drops the router's patches from the database in memory, and a
# detailed route after it found broken connections on hundreds of nets and
# crashed (DRT checkConnectivity). So this session writes the renamed routed
# row before it extracts, and the ECO session reads that database and the
# SPEF. Nets named after their driver get names of their own first, or the
# SPEF reader takes their nodes for the driver's pins and drops the tap nets'
# parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_routed.odb 5_3_routed.sdc

source $::env(ROW_FLOW_DIR)/net_names.tcl
write_db $::env(RESULTS_DIR)/5_4_renamed.odb

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
