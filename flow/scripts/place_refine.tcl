# A second global placement of every cell, without the loop clusters of the first, from the positions
# that the first left: a clustered placement writes each cluster's cells at one point. The placer's
# incremental mode skips a design whose cells are all placed, so the initial placement is skipped
# instead.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
set_dont_use $::env(DONT_USE_CELLS)

log_cmd global_placement -skip_initial_place -timing_driven -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
log_cmd estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
