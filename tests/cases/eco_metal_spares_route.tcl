# ---------------------------------------------------------------
# eco_metal_spares_route.tcl : detailed route of the spare ties
# ---------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design spares_placed.odb 5_1_grt.sdc

detailed_route -output_drc $::env(REPORTS_DIR)/spares_drc.rpt -verbose 1 -drc_report_iter_step 5
orfs_write_db $::env(USFD_SPARES_DB)

# Parasitics of the start database, after the write since extraction
# drops the router's patch shapes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(USFD_SPARES_SPEF)
