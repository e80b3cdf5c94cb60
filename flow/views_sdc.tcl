# ============================================================================
# views_sdc.tcl  Constraints of one mode at one corner for hand-off
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set views  $::env(VIEWS_DIR)
set name   $::env(DESIGN_NAME)
set mode   $::env(VIEWS_MODE)
set corner $::env(CORNERS)
read_spef $views/${name}_$corner.spef

# The port budgets name the register clock pin nearest the mean arrival,
# which sign-off's at_mean_arrival finds on the routed tree. Sign-off times one
# corner a session, and on c2e2 named u_skew.u_input.in_ready at the slow
# corner and u_core.u_array.g_bank[1].g_cluster[5].g_entry[3].entry_value[9]
# at the fast one, in both modes; a session with both corners loaded named a
# third register. Each mode is therefore written once a corner, with that
# corner alone loaded. write_sdc keeps the pin, so the written file needs
# neither at_mean_arrival nor the mode variable.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(BRANIEWO_SDC)
set_propagated_clock [all_clocks]

set path $views/${name}_${mode}_$corner.sdc
write_sdc -no_timestamp $path

# In shift mode scan_en holds the clock gates' SE high, and OpenSTA then
# passes no rising edge through them (signoff help closing, asap7), which
# would leave the gated registers out of this session's mean (not traced
# further). On c2e2 at the fast corner the shift session named
# u_skew.u_q0.head_data[26], and the netlist check read hold at
# -0.9 ps against sign-off's +3.1 ps (scan_in[11]). Sign-off, which times
# the gated registers, named the same pin in both modes at each corner. The
# shift file therefore takes the pins of the functional file of its corner,
# written before it, clock by clock.
source [file join [file dirname [info script]] reference_pins.tcl]
if {$mode eq "shift"} {
    set func_path $views/${name}_func_$corner.sdc
    if {![file isfile $func_path]} {
        error "views_sdc: $func_path is needed before the shift file"
    }
    set source [open $path]
    set text [read $source]
    close $source
    set output [open $path w]
    puts -nonewline $output [take_reference_pins $text $func_path views_sdc]
    close $output
}
