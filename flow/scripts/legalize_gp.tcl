# The global placement, legalized as it stands without the flow's repair, for the floorplan check in CI.
# The check judges the macros' keep-outs on legal rows, which a global placement does not yet keep:
# on run 016's global placement it failed with "356 cells inside a macro halo".
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
write_db $::env(RESULTS_DIR)/3_8_legalized_gp.odb
