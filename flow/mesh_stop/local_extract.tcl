# Local round, first session: extraction of the routed ECO stop
#
# Extraction drops the router's patches from the database in memory, so the
# local round reads the database as routed in a session of its own, with this
# SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_6_eco.odb 5_6_eco.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_7_local.spef
