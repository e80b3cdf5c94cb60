# ============================================================================
# eco_route.tcl  Detailed route and fill after the ECO repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_repair.odb 6_0_routed.sdc
set block [ord::get_db_block]

# With ECO_ROUTE_ALL set, and when the repair has destroyed any wire, every
# signal net loses its wires and the router takes the whole design again
# from the guides that the repair's incremental global route left in the
# database. The incremental detailed route stopped with DRT-1231 (a pin
# without an access point) in every attempt on this design (twice on P10e,
# on r1e, on c2's first ECO and four times on c2e2), 12 min to 1 h 23 min
# in, on pins of scan flops whose nets it had not unrouted, each with a
# single access point (runs/r3_eco_and_swaps.rst). The whole route of c2e2
# ended with no violation in 1 h 49 min (runs/r4_c2_signoff.rst). A repair
# of flavour swaps alone destroys no wire, and nothing is routed.
if {[env_var_equals ECO_ROUTE_ALL 1] && ![design_is_routed]} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: wires of all $destroyed routed signal nets destroyed"
}

# The detailed router holds a quarter of the die's workers at once, whatever
# the change, so it runs only when the repair has destroyed wires. Flavour
# swaps leave every wire in place. The routing layers are those that the
# floorplan stored in the database.
if {[design_is_routed]} {
    puts "eco: every net keeps its wires, detailed route skipped"
} else {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
        error "eco: the design has unrouted nets"
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
