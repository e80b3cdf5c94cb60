# ============================================================================
# cts_post.tcl  Macro clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Free-running tree
# ----------------------------------------------------------------------------

# Nets whose buffers lead back to the clock port without a clock gate.
proc ungated_root {net} {
    if {[dict exists $::tree_roots $net]} {
        return [dict get $::tree_roots $net]
    }
    set root ""
    foreach bterm [$net getBTerms] {
        set root [$bterm getName]
    }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set input [$inst findITerm A]
            if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL"} {
                set root [ungated_root [$input getNet]]
            }
        }
    }
    dict set ::tree_roots $net $root
    return $root
}

set ::tree_roots {}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(BRANIEWO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set arrivals {}
foreach pins [dict values [dict get [::clock_arrival::latencies] core_clk]] {
    lappend arrivals [expr {[dict get $pins slow] * 1e12}]
}
set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# A macro needs 50 ps of hold on every input, and its read data has the
# longest paths of the core. Each macro is therefore clocked 60 ps ahead of
# the registers, from the tree net nearest to that arrival, counting 0.5 ps
# for each micron between its driver and the clock pin.
set macro_lead  60.0
set target      [expr {$register_mean - $macro_lead}]
set ps_per_um   0.5
set max_reach   [expr {100 * [$block getDbUnitsPerMicron]}]
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [ungated_root $net] ne "core_clk"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            set arrival [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise]
            set box [$driver getBBox]
            lappend candidates [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $arrival]
        }
    }
}
puts "cts_post: register clock arrival [format %.1f $register_mean] ps at the slow corner, macro target [format %.1f $target] ps, [llength $candidates] tree nets"

foreach entry $::macro_clock_pins {
    lassign $entry pin old_name
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_cost 0
    foreach candidate $candidates {
        lassign $candidate net net_x net_y arrival
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$distance > $max_reach} {
            continue
        }
        set cost [expr {abs($arrival - $target) + $ps_per_um * $distance / [$block getDbUnitsPerMicron]}]
        if {$best eq "" || $cost < $best_cost} {
            set best $net
            set best_cost $cost
            set best_arrival $arrival
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "cts_post.tcl: no tree net within reach of [[$pin getInst] getName]"
    }
    $pin connect $best
    puts "cts_post: [[$pin getInst] getName] clocked from [$best getName], [format %.1f $best_arrival] ps at its driver, [expr {$best_distance / [$block getDbUnitsPerMicron]}] um away"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Sign-off holds the registers on port paths within 5% of the period
# (55.6 ps) of the mean clock arrival. The branches that reach the south-west
# and south-east of the core arrive 60 to 78 ps late, and the skew-buffer
# inputs and the latent outputs sit on them, while some gated leaves arrive
# 50 to 70 ps early. A port register more than 25 ps from the mean, at either
# corner and by sign-off's midway measure, moves to the net of its own tree
# (below the same clock gate or the port) that brings it nearest to the mean
# within 60 um, at 0.5 ps for each micron, and no net takes more than 8 of
# them. Three rounds are run, each on fresh arrivals (flow/port_clocks.tcl).
source $::env(PORT_CLOCKS_TCL)
# A clock gate whose whole tree is early or late then moves on its parent
# tree instead (the gated stage clock of u_dec1 arrived 57 to 76 ps early in
# P10).
set port_cells [port_clocks::port_cells]
port_clocks::rehang $block core_clk $port_cells 25.0 60 8 0.5 3 {estimate_parasitics -placement}
port_clocks::shift_gates $block core_clk $port_cells 25.0 60 0.5
estimate_parasitics -placement
lassign [port_clocks::report core_clk $port_cells 25.0] port_worst port_left
puts "cts_post: port registers up to [format %.1f $port_worst] ps from the mean, $port_left over 25.0 ps"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source $::env(SCAN_STITCH_TCL)

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

source $::env(BRANIEWO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

repair_design_helper
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Hold buffers at the macro inputs
# ----------------------------------------------------------------------------

# Counts the repair buffers in the chains that end on macro inputs, each
# buffer once.
proc hold_chain {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match hold* [$inst getName]] && ![dict exists $::hold_seen $inst]} {
            dict set ::hold_seen $inst 1
            set input [$inst findITerm A]
            incr count [expr {1 + [hold_chain [$input getNet]]}]
        }
    }
    return $count
}

set ::hold_seen {}
set macro_inputs 0
set macro_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
            incr macro_inputs
            incr macro_buffers [hold_chain [$iterm getNet]]
        }
    }
}
set all_hold 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr all_hold
    }
}
puts "cts_post: $all_hold hold buffers, $macro_buffers of them in front of $macro_inputs macro inputs"
report_worst_slack -max
report_worst_slack -min
report_tns
