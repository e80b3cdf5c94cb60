# ============================================================================
# views_sdc.tcl  Constraints of one mode for hand-off
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set views $::env(VIEWS_DIR)
set name  $::env(DESIGN_NAME)
set mode  $::env(VIEWS_MODE)
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $views/${name}_$corner.spef
}

# The port budgets name the register clock pin nearest the mean arrival at
# both corners, which the sign-off helper finds on the routed tree. write_sdc
# keeps that pin, so the written file needs neither the helper nor the mode
# variable.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(BRANIEWO_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $views/${name}_$mode.sdc
