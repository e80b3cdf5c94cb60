# ============================================================================
# views.tcl  Abstract LEF and one corner's timing view
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Functional constraints without the port driver, because write_timing_model
# would count the driver into every arc. One corner is loaded, since with
# several the fast view gets the slow clock-to-output.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set source [open $::env(BRANIEWO_SDC)]
set text [read $source]
close $source
set view_sdc $::env(OBJECTS_DIR)/views_func.sdc
set copy [open $view_sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $copy $line
    }
}
close $copy
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
