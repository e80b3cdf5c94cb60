# ============================================================================
# eco_route.tcl  Detailed route and fill after the ECO repair
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_repair.odb 6_0_routed.sdc
set block [ord::get_db_block]

# Pins named by an earlier attempt that stopped with DRT-1231 (a pin without
# an access point) have their nets' wires destroyed as well, and those nets
# are routed again from their guides.
set extra 0
set pins {}
set pin_file $::env(RESULTS_DIR)/5_eco_reroute_pins.txt
if {[file exists $pin_file]} {
    set channel [open $pin_file]
    set pins [split [string trim [read $channel]] "\n"]
    close $channel
}
foreach pin $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "eco: no instance for $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr extra
    }
}
puts "eco: wires of $extra more nets destroyed"

# The detailed router holds a quarter of the die's workers at once, whatever
# the change, so it runs only when the repair has destroyed wires. Flavour
# swaps leave every wire in place. The routing layers are those that the
# floorplan stored in the database.
if {[design_is_routed]} {
    puts "eco: every net keeps its wires, detailed route skipped"
} else {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1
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
