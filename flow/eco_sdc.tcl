# ============================================================================
# eco_sdc.tcl  Port budget reference pins of the ECO from the fast corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_routed.odb
read_spef $::env(ECO_SPEF)

# Sign-off times one corner a session, so at_mean_arrival names a reference
# pin of its own at each corner. The routed constraints keep the pin that the
# clock tree stage found with both corners loaded, and on c6e2 the ECO passed
# a scan input's hold that sign-off read at -1.14 ps, counted from another
# register. Hold binds at the fast corner, so the ECO's budgets count from
# the pin that sign-off names there. This session loads that corner alone, in
# the functional mode, whose pins sign-off also takes in the shift mode.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(BRANIEWO_SDC)
set_propagated_clock [all_clocks]

set fast_path $::env(OBJECTS_DIR)/eco_reference_fast.sdc
write_sdc -no_timestamp $fast_path

source [file join [file dirname [info script]] reference_pins.tcl]
set routed_path $::env(RESULTS_DIR)/6_0_routed.sdc
set source [open $routed_path]
set text [read $source]
close $source
set output [open $routed_path w]
puts -nonewline $output [take_reference_pins $text $fast_path eco_sdc]
close $output
