# ============================================================================
# cts_post.tcl  Macro clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Leaf nets of the free-running tree
# ----------------------------------------------------------------------------

# A leaf net drives register clock pins, and its buffers lead back to the
# clock port without a clock gate in between.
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
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$driver eq "" || $sinks == 0 || [ungated_root $net] ne "core_clk"} {
        continue
    }
    set box [$driver getBBox]
    lappend leaves [list $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $leaves] == 0} {
    error "cts_post.tcl: no leaf net of core_clk found"
}

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# Each macro takes the leaf net whose buffer is nearest to its clock pin.
foreach entry $::macro_clock_pins {
    lassign $entry pin old_name
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts "cts_post: [[$pin getInst] getName] clocked from [$best getName], [expr {$best_distance / [$block getDbUnitsPerMicron]}] um away"
}

# ----------------------------------------------------------------------------
# Port budgets and repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(BRANIEWO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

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
