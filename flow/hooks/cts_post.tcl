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
# 50 to 70 ps early. A port register more than 25 ps from the mean moves to
# the net of its own tree (below the same clock gate or the port) that brings
# it nearest to the mean within 60 um, at 0.5 ps for each micron, and no net
# takes more than 8 of them. Three rounds are run, each on fresh arrivals.
set port_bound  25.0
set port_reach  [expr {60 * [$block getDbUnitsPerMicron]}]
set port_share  8

# Topmost net of a chain of clock buffers, at the clock port or a clock gate
proc tree_top {net} {
    if {[dict exists $::tree_tops $net]} {
        return [dict get $::tree_tops $net]
    }
    set top $net
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set input [$inst findITerm A]
        if {[string match BUF* [[$inst getMaster] getName]] && $input ne "NULL" && [$input getNet] ne "NULL"} {
            set top [tree_top [$input getNet]]
        }
    }
    dict set ::tree_tops $net $top
    return $top
}

set ::tree_tops {}
set tree_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend tree_nets [list $net [tree_top $net] $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
    }
}

set port_cells {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}

set taken {}
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    set clock_pins [get_pins -of_objects [all_registers -clock core_clk] -filter "is_clock==1"]
    set late_sum 0.0
    set core_clock_pins {}
    foreach pin $clock_pins {
        set late_sum [expr {$late_sum + [get_property $pin arrival_max_rise]}]
        dict set core_clock_pins [get_full_name $pin] 1
    }
    set late_mean [expr {$late_sum / [llength $clock_pins]}]

    set moved_ports 0
    set port_worst 0.0
    set port_over 0
    foreach cell_name [dict keys $port_cells] {
        set clock [get_pins -of_objects [get_cells $cell_name] -filter "is_clock==1"]
        if {[llength $clock] != 1 || ![dict exists $core_clock_pins [get_full_name $clock]]} {
            continue
        }
        set offset [expr {[get_property $clock arrival_max_rise] - $late_mean}]
        set port_worst [expr {max($port_worst, abs($offset))}]
        if {abs($offset) <= $port_bound} {
            continue
        }
        incr port_over
        if {$round == 4} {
            continue
        }
        regsub -all {([][])} $cell_name {\\\1} escaped
        set inst [$block findInst $escaped]
        set clock_name [get_full_name $clock]
        set iterm [$inst findITerm [string range $clock_name [expr {[string last / $clock_name] + 1}] end]]
        set top [tree_top [$iterm getNet]]
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_offset [expr {abs($offset)}]
        foreach entry $tree_nets {
            lassign $entry other other_top other_x other_y driver
            if {$other_top ne $top} {
                continue
            }
            set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$distance > $port_reach || ([dict exists $taken $other] && [dict get $taken $other] >= $port_share)} {
                continue
            }
            set arrival [get_property [get_pins $driver] arrival_max_rise]
            set estimate [expr {abs($arrival + $ps_per_um * $distance / [$block getDbUnitsPerMicron] - $late_mean)}]
            if {$estimate < $best_offset - 10.0} {
                set best $other
                set best_offset $estimate
            }
        }
        if {$best ne ""} {
            $iterm disconnect
            $iterm connect $best
            dict incr taken $best
            incr moved_ports
        }
    }
    puts "cts_post: round $round, port registers of core_clk up to [format %.1f $port_worst] ps from the mean, $port_over over $port_bound ps, $moved_ports moved"
    if {!$moved_ports} {
        break
    }
}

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
