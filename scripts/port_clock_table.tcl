# ============================================================================
# port_clock_table.tcl  Clock arrival of every port register after the tree
# ============================================================================

# Usage, through the flow's own environment (a report, not a check):
#   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=DIR \
#     FLOW_VARIANT=base REVISION=base run \
#     RUN_SCRIPT=scripts/port_clock_table.tcl RUN_LOG_NAME_STEM=port_clock_table \
#     PORT_TABLE=FILE
#
# PORT_STAGE picks the database and its parasitics: 4_cts (the default,
# placement estimates), 5_1_grt (global-route estimates) or 6_final (the
# final report's SPEF for both corners).
#
# Writes one line a port register of core_clk, tab-separated: cell, largest
# distance from the mean over the corners (ps, sign-off's measure as in
# flow/port_clocks.tcl), signed distance at the slow corner (ps), x and y
# (um), clock net, its driver, the driver's x and y (um) and the net's pin
# count. The first line gives the mean arrival of each corner.

if {![info exists ::env(PORT_TABLE)]} {
    error "port_clock_table: PORT_TABLE is not set"
}
set stage 4_cts
if {[info exists ::env(PORT_STAGE)]} {
    set stage $::env(PORT_STAGE)
}
if {$stage ni {4_cts 5_1_grt 6_final}} {
    error "port_clock_table: PORT_STAGE must be 4_cts, 5_1_grt or 6_final, not $stage"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design $stage.odb $stage.sdc
set ::clock_tree_built 1
source $::env(BRANIEWO_SDC)
set_propagated_clock [all_clocks]
switch $stage {
    4_cts {
        estimate_parasitics -placement
    }
    5_1_grt {
        estimate_parasitics -global_routing
    }
    6_final {
        set spef $::env(RESULTS_DIR)/6_final.spef
        if {![file isfile $spef]} {
            error "port_clock_table: $spef not found"
        }
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
    }
}
source $::env(PORT_CLOCKS_TCL)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
lassign [port_clocks::arrivals core_clk] pins means
set out [open $::env(PORT_TABLE) w]
puts $out "means $means"
set lines 0
foreach cell [port_clocks::port_cells] {
    foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_clock==1"] {
        set name [get_full_name $pin]
        if {![dict exists $pins $name]} {
            continue
        }
        set corners [dict get $pins $name]
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        set net [$iterm getNet]
        set driver none
        lassign {0 0} dx dy
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [[$other getInst] getName]
                lassign [[$other getInst] getLocation] dx dy
            }
        }
        puts $out [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s\t%.1f\t%.1f\t%d" \
            $cell [port_clocks::offset $corners $means] \
            [expr {[dict get $corners slow] - [dict get $means slow]}] \
            [expr {$x / $dbu}] [expr {$y / $dbu}] [$net getName] $driver \
            [expr {$dx / $dbu}] [expr {$dy / $dbu}] [llength [$net getITerms]]]
        incr lines
    }
}
close $out
if {!$lines} {
    error "port_clock_table: no port register of core_clk found"
}
puts "port_clock_table: $lines port registers written to $::env(PORT_TABLE)"
