# ============================================================================
# global_route_post.tcl  Port registers near the mean clock arrival, on the
#                        global route's parasitics
# ============================================================================

# The tree hook moves port registers by placement estimates of the clock
# wires. On the clean rebuild r1, the port registers' distance from the mean
# clock arrival changed by -39 to +52 ps (8.6 ps standard deviation) from
# those estimates to the global route's, and by only -13 to +13 ps (3.7 ps)
# from the global route's to the extracted routed block's. The global route
# is therefore the first point at which the port registers can be set
# reliably. Here each port register over 30 ps from the mean moves to the
# tree net that brings it nearest to the mean, as in the tree hook, with the
# clock wire's delay fitted on the design's own clock sinks rather than a
# fixed figure; every round is measured after an incremental global route,
# and a move that did not gain is taken back. Timing is then repaired again.

set block [ord::get_db_block]

namespace eval route_clocks {
    # Sign-off holds clock pins to 60 ps of slew at the typical corner, which
    # this session loads (GUARD_CORNERS in the Makefile). The hook keeps them
    # 5 ps inside that on the global route's estimates, for the change to the
    # extracted wires; no run has yet measured that change for clock slew.
    variable slew_bound 55.0
}

# The stock global route and its guides are kept, so that a change of what
# follows can be tried on them without routing again.
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_stock.odb
file copy -force $::env(RESULTS_DIR)/route.guide $::env(RESULTS_DIR)/5_1_grt_stock.guide

namespace eval route_clocks {}

# ----------------------------------------------------------------------------
# Clock wire delay
# ----------------------------------------------------------------------------

# {corner {a b}}: least-squares fit of the wire delay (ps) from a clock net's
# driver to a register clock pin, as a * d + b * d * d over the Manhattan
# distance d (um), on the sinks 10 um or more from their driver. A negative
# quadratic term falls back to a linear fit.
proc route_clocks::fit_wire {block clock} {
    set units [expr {double([$block getDbUnitsPerMicron])}]
    lassign [port_clocks::arrivals $clock] pins means
    set drivers {}
    set sums {}
    set samples 0
    dict for {name corners} $pins {
        set iterm [sta::sta_to_db_pin [get_pins $name]]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set key [$net getName]
        if {![dict exists $drivers $key]} {
            dict set drivers $key {}
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    lassign [$other getAvgXY] ok x y
                    set times [port_clocks::pin_arrival "[[$other getInst] getName]/[[$other getMTerm] getName]" $clock]
                    if {[dict size $times]} {
                        dict set drivers $key [list $x $y $times]
                    }
                }
            }
        }
        set driver [dict get $drivers $key]
        if {![llength $driver]} {
            continue
        }
        lassign $driver dx dy times
        lassign [$iterm getAvgXY] ok x y
        set d [expr {(abs($x - $dx) + abs($y - $dy)) / $units}]
        if {$d < 10.0} {
            continue
        }
        incr samples
        dict for {corner time} $corners {
            set w [expr {$time - [dict get $times $corner]}]
            if {![dict exists $sums $corner]} {
                dict set sums $corner {0.0 0.0 0.0 0.0 0.0}
            }
            lassign [dict get $sums $corner] s2 s3 s4 w1 w2
            dict set sums $corner [list [expr {$s2 + $d * $d}] [expr {$s3 + $d * $d * $d}] \
                [expr {$s4 + $d * $d * $d * $d}] [expr {$w1 + $w * $d}] [expr {$w2 + $w * $d * $d}]]
        }
    }
    if {$samples < 20} {
        error "global_route_post.tcl: only $samples clock sinks 10 um or more from their driver, too few for a wire fit"
    }
    set model {}
    dict for {corner sum} $sums {
        lassign $sum s2 s3 s4 w1 w2
        set det [expr {$s2 * $s4 - $s3 * $s3}]
        set a [expr {($w1 * $s4 - $w2 * $s3) / $det}]
        set b [expr {($s2 * $w2 - $s3 * $w1) / $det}]
        if {$b < 0.0 || $a < 0.0} {
            set a [expr {max(0.0, $w1 / $s2)}]
            set b 0.0
        }
        dict set model $corner [list $a $b]
        puts "route_clocks: $corner clock wire [format %.4f $a] ps/um + [format %.6f $b] ps/um2 from $samples sinks, [format %.1f [expr {50 * $a + 2500 * $b}]] ps at 50 um"
    }
    return $model
}

# Number of sinks of a net. A clock gate never leaves its parent net
# without sinks.
proc route_clocks::sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

# {corner ps} after a wire of d um, from {corner ps} at the driver.
proc route_clocks::through_wire {times model d} {
    dict map {corner time} $times {
        lassign [dict get $model $corner] a b
        expr {$time + $a * $d + $b * $d * $d}
    }
}

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

# The design's port registers with {pin offset}, and the means.
proc route_clocks::measure {clock cells} {
    lassign [port_clocks::arrivals $clock] pins means
    set found {}
    foreach cell $cells {
        set clock_pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_clock==1"]
        if {[llength $clock_pin] != 1 || ![dict exists $pins [get_full_name $clock_pin]]} {
            continue
        }
        set corners [dict get $pins [get_full_name $clock_pin]]
        dict set found $cell [list [get_full_name $clock_pin] [port_clocks::offset $corners $means] $corners]
    }
    return [list $found $means]
}

# Global route of the changed clock nets, then the global route's parasitics.
proc route_clocks::refresh {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# Rounds of moves of port registers over bound ps from the mean, each
# measured after the incremental global route. A register whose move gained
# less than 2 ps goes back to its former net and stays there; a register may
# move again while it is over the bound. No register moves to a net whose
# sinks are within 2 ps of the slew bound at the typical corner, and the
# round's moves onto a net that then has a sink over it go back, that net
# taking no more. Returns the number of moves kept.
proc route_clocks::rehang {block clock cells bound reach share model rounds} {
    variable slew_bound
    set units [$block getDbUnitsPerMicron]
    set tree_nets [port_clocks::tree_nets $block]
    set taken {}
    set last {}
    set locked {}
    set closed {}
    set kept 0
    set slew_undone 0
    global_route -start_incremental
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        if {$round > 1} {
            refresh
        }
        lassign [measure $clock $cells] found means
        # Moves onto a net that now has a sink over the slew bound go back,
        # and that net takes no more; the registers may move elsewhere.
        set closing [slow_targets $last]
        # Moves of the last round that did not gain go back.
        set undone 0
        dict for {cell move} $last {
            lassign $move iterm old new before
            set after [lindex [dict get $found $cell] 1]
            if {[dict exists $closing [$new getName]]} {
                $iterm disconnect
                $iterm connect $old
                dict incr taken [$new getName] -1
                dict set closed [$new getName] 1
                incr undone
                incr slew_undone
            } elseif {$after > $before - 2.0} {
                $iterm disconnect
                $iterm connect $old
                dict incr taken [$new getName] -1
                dict set locked $cell 1
                incr undone
            } else {
                incr kept
            }
        }
        set last {}
        # Leaf buffers whose registers have all left lighten their parent
        # net once removed, so the arrivals are read again.
        if {[remove_dangling $block]} {
            set tree_nets [port_clocks::tree_nets $block]
            refresh
            lassign [measure $clock $cells] found means
        }
        set worst 0.0
        set over 0
        set driver_times {}
        set room {}
        set moved 0
        dict for {cell entry} $found {
            lassign $entry clock_name off corners
            set worst [expr {max($worst, $off)}]
            if {$off <= $bound} {
                continue
            }
            incr over
            if {$round > $rounds || [dict exists $locked $cell]} {
                continue
            }
            set iterm [sta::sta_to_db_pin [get_pins $clock_name]]
            set net [$iterm getNet]
            set top [port_clocks::tree_top $net]
            lassign [$iterm getAvgXY] ok x y
            set best ""
            set best_off [expr {$off - 10.0}]
            foreach candidate $tree_nets {
                lassign $candidate other other_top other_x other_y driver
                if {$other_top ne $top || $other eq $net || [dict exists $closed [$other getName]]} {
                    continue
                }
                set distance [expr {double(abs($other_x - $x) + abs($other_y - $y)) / $units}]
                if {$distance > $reach || ([dict exists $taken [$other getName]] && [dict get $taken [$other getName]] >= $share)} {
                    continue
                }
                # A net within 2 ps of the slew bound has no room for a sink.
                if {![dict exists $room [$other getName]]} {
                    dict set room [$other getName] [expr {[port_clocks::net_slew $other] <= $slew_bound - 2.0}]
                }
                if {![dict get $room [$other getName]]} {
                    continue
                }
                if {![dict exists $driver_times $driver]} {
                    dict set driver_times $driver [port_clocks::pin_arrival $driver $clock]
                }
                set times [dict get $driver_times $driver]
                if {![dict size $times]} {
                    continue
                }
                set estimate [port_clocks::offset [through_wire $times $model $distance] $means]
                if {$estimate < $best_off} {
                    set best $other
                    set best_off $estimate
                }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect $best
                dict incr taken [$best getName]
                dict set last $cell [list $iterm $net $best $off]
                incr moved
            }
        }
        puts "route_clocks: round $round, port registers of $clock up to [format %.1f $worst] ps from the mean, $over over $bound ps, $undone moves taken back ([dict size $closing] nets over the slew bound), $moved moved"
        if {!$moved && !$undone} {
            break
        }
    }
    # The last round's moves are measured after this route.
    refresh
    lassign [measure $clock $cells] found means
    set closing [slow_targets $last]
    set undone 0
    dict for {cell move} $last {
        lassign $move iterm old new before
        if {[dict exists $closing [$new getName]]} {
            $iterm disconnect
            $iterm connect $old
            incr undone
            incr slew_undone
        } elseif {[lindex [dict get $found $cell] 1] > $before - 2.0} {
            $iterm disconnect
            $iterm connect $old
            incr undone
        } else {
            incr kept
        }
    }
    remove_dangling $block
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "route_clocks: $kept moves kept, $undone taken back after the last round, $slew_undone taken back in all for the slew bound"
    return $kept
}

# Names of the nets that took a move in {cell {iterm old new before}} and now
# have a sink over the slew bound at the typical corner.
proc route_clocks::slow_targets {moves} {
    variable slew_bound
    set checked {}
    set slow {}
    dict for {cell move} $moves {
        set net [lindex $move 2]
        set name [$net getName]
        if {[dict exists $checked $name]} {
            continue
        }
        dict set checked $name 1
        if {[port_clocks::net_slew $net] > $slew_bound} {
            dict set slow $name 1
        }
    }
    return $slow
}

# A clock gate whose sinks are all early or late leaves its port registers no
# better net below it. Its clock pin then moves to the net of its own parent
# tree within reach um that brings every port register below it nearest to
# the mean, if by the wire model the worst of them gains 10 ps, each net
# taking at most share gates and none within 2 ps of the slew bound at the
# typical corner. After the incremental global route, a move whose port
# registers gained less than 2 ps, or whose new net then has a sink over the
# slew bound, goes back. Returns the number
# of moves kept. The same move of leaf buffers (their input pin, 4 to a net)
# was tried on the base's global route (run b2) and left the port registers
# at up to 56.3 ps from the mean, 193 over 30 ps, against 47.2 ps and 149
# without it, so it is not made.
proc route_clocks::shift_gates {block clock cells bound reach share model} {
    set units [$block getDbUnitsPerMicron]
    lassign [measure $clock $cells] found means
    # Every port register below each driver, and whether one is over bound
    set groups {}
    set late {}
    dict for {cell entry} $found {
        lassign $entry clock_name off corners
        set net [[sta::sta_to_db_pin [get_pins $clock_name]] getNet]
        set key [port_clocks::tree_top $net]
        dict lappend groups $key $cell
        if {$off > $bound} {
            dict set late $key 1
        }
    }
    set tree_nets [port_clocks::tree_nets $block]
    set taken {}
    set moves {}
    global_route -start_incremental
    dict for {key group} $groups {
        if {![dict exists $late $key]} {
            continue
        }
        set driver NULL
        foreach iterm [$key getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        set input CLK
        if {[string match BUF* [[$driver getMaster] getName]]} {
            continue
        }
        set pin [$driver findITerm $input]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        if {[sinks $net] < 2} {
            continue
        }
        set top [port_clocks::tree_top $net]
        set now [port_clocks::pin_arrival "[$driver getName]/$input" $clock]
        if {![dict size $now]} {
            continue
        }
        lassign [$pin getAvgXY] ok x y
        set worst 0.0
        foreach cell $group {
            set worst [expr {max($worst, [lindex [dict get $found $cell] 1])}]
        }
        set best ""
        set best_worst [expr {$worst - 10.0}]
        foreach candidate $tree_nets {
            lassign $candidate other other_top other_x other_y other_driver
            if {$other_top ne $top || $other eq $net || $other eq $key} {
                continue
            }
            set distance [expr {double(abs($other_x - $x) + abs($other_y - $y)) / $units}]
            if {$distance > $reach || ([dict exists $taken [$other getName]] && [dict get $taken [$other getName]] >= $share)} {
                continue
            }
            if {[port_clocks::net_slew $other] > $::route_clocks::slew_bound - 2.0} {
                continue
            }
            set times [port_clocks::pin_arrival $other_driver $clock]
            if {![dict size $times]} {
                continue
            }
            set times [through_wire $times $model $distance]
            set new_worst 0.0
            foreach cell $group {
                dict for {corner time} [lindex [dict get $found $cell] 2] {
                    set shifted [expr {$time + [dict get $times $corner] - [dict get $now $corner]}]
                    set new_worst [expr {max($new_worst, abs($shifted - [dict get $means $corner]))}]
                }
            }
            if {$new_worst < $best_worst} {
                set best $other
                set best_worst $new_worst
            }
        }
        if {$best eq ""} {
            continue
        }
        $pin disconnect
        $pin connect $best
        dict incr taken [$best getName]
        lappend moves [list $pin $net $group $worst $best_worst]
    }
    refresh
    lassign [measure $clock $cells] found means
    set kept 0
    foreach move $moves {
        lassign $move pin old group before estimate
        set after 0.0
        foreach cell $group {
            set after [expr {max($after, [lindex [dict get $found $cell] 1])}]
        }
        set name [[$pin getInst] getName]
        set slew [port_clocks::net_slew [$pin getNet]]
        if {$slew > $::route_clocks::slew_bound} {
            $pin disconnect
            $pin connect $old
            puts "route_clocks: gate $name taken back, its new net [format %.1f $slew] ps of slew at the typical corner"
        } elseif {$after > $before - 2.0} {
            $pin disconnect
            $pin connect $old
            puts "route_clocks: gate $name taken back, its [llength $group] port registers [format %.1f $after] ps against [format %.1f $before]"
        } else {
            incr kept
            puts "route_clocks: gate $name moved, its [llength $group] port registers from [format %.1f $before] to [format %.1f $after] ps (estimate [format %.1f $estimate])"
        }
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    puts "route_clocks: [llength $moves] gates moved, $kept kept"
    return $kept
}

# A tree buffer whose registers have all moved to other nets drives a net
# without sinks, which the global router leaves unrouted. It and its net are
# removed, up the tree, and the number is returned. On run b2's global route
# a trial that forbade the move of a net's last register left 144 port
# registers over 30 ps (worst 69.0 ps) with one late register on each of
# several west-edge leaves; removing the emptied leaf buffers in each round
# instead left 148 (worst 61.4 ps).
proc route_clocks::remove_dangling {block} {
    set removed 0
    while {1} {
        set found {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
                continue
            }
            set driver NULL
            set sinks 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                } else {
                    incr sinks
                }
            }
            if {$sinks || $driver eq "NULL"} {
                continue
            }
            set inst [$driver getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} {
                error "global_route_post.tcl: clock net [$net getName] has no sink, and its driver [$inst getName] is not a buffer"
            }
            lappend found [list $inst $net]
        }
        if {![llength $found]} {
            break
        }
        foreach pair $found {
            lassign $pair inst net
            puts "route_clocks: [$inst getName] drives no sink and is removed with [$net getName]"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------

# Each clock net with a sink over the slew bound at the typical corner hands
# its sinks over the bound, farthest from its driver first, to the nearest
# net of the same tree (below the same clock gate or the clock port) whose
# driver lies within reach um of the sink and whose sinks are 3 ps or more
# inside the bound, each net taking at most share of them in a round. A port
# register goes only where the wire model keeps it within port_bound ps of
# the mean, or no farther than it is. After the incremental global route, a
# move onto a net that is then over the bound goes back and that net takes no
# more. Returns {moved left worst}: moves kept, sinks still over the bound and
# the largest clock-pin slew.
proc route_clocks::relieve {block clock cells port_bound reach share model rounds} {
    variable slew_bound
    set units [$block getDbUnitsPerMicron]
    set ports {}
    foreach cell $cells {
        dict set ports $cell 1
    }
    set closed {}
    set kept 0
    global_route -start_incremental
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [port_clocks::clock_pins_over $slew_bound] worst over
        if {![llength $over]} {
            break
        }
        lassign [measure $clock $cells] found means
        set tree_nets [port_clocks::tree_nets $block]
        set room {}
        set taken {}
        set moves {}
        foreach entry [lsort -real -decreasing -index 1 $over] {
            lassign $entry pin_name slew
            set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
            set net [$iterm getNet]
            set inst [$iterm getInst]
            if {$net eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
                continue
            }
            set top [port_clocks::tree_top $net]
            lassign [$iterm getAvgXY] ok x y
            set cell [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
            set best ""
            set best_distance $reach
            foreach candidate $tree_nets {
                lassign $candidate other other_top other_x other_y driver
                if {$other_top ne $top || $other eq $net || [dict exists $closed [$other getName]]} {
                    continue
                }
                set distance [expr {double(abs($other_x - $x) + abs($other_y - $y)) / $units}]
                if {$distance >= $best_distance || ([dict exists $taken [$other getName]] && [dict get $taken [$other getName]] >= $share)} {
                    continue
                }
                if {![dict exists $room [$other getName]]} {
                    dict set room [$other getName] [expr {[port_clocks::net_slew $other] <= $slew_bound - 3.0}]
                }
                if {![dict get $room [$other getName]]} {
                    continue
                }
                if {[dict exists $ports $cell] && [dict exists $found $cell]} {
                    set times [port_clocks::pin_arrival $driver $clock]
                    if {![dict size $times]} {
                        continue
                    }
                    set estimate [port_clocks::offset [through_wire $times $model $distance] $means]
                    if {$estimate > max($port_bound, [lindex [dict get $found $cell] 1])} {
                        continue
                    }
                }
                set best $other
                set best_distance $distance
            }
            if {$best eq ""} {
                continue
            }
            $iterm disconnect
            $iterm connect $best
            dict incr taken [$best getName]
            lappend moves [list $iterm $net $best]
        }
        puts "route_clocks: slew round $round, [llength $over] clock pins over $slew_bound ps at the typical corner, worst [format %.1f $worst] ps, [llength $moves] moved"
        if {![llength $moves]} {
            break
        }
        refresh
        set closing {}
        foreach move $moves {
            set name [[lindex $move 2] getName]
            if {![dict exists $closing $name]} {
                dict set closing $name [expr {[port_clocks::net_slew [lindex $move 2]] > $slew_bound}]
            }
        }
        set undone 0
        foreach move $moves {
            lassign $move iterm old new
            if {[dict get $closing [$new getName]]} {
                $iterm disconnect
                $iterm connect $old
                dict set closed [$new getName] 1
                incr undone
            } else {
                incr kept
            }
        }
        if {$undone} {
            refresh
        }
        if {[remove_dangling $block]} {
            refresh
        }
        puts "route_clocks: slew round $round, $undone moves taken back"
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
    lassign [port_clocks::clock_pins_over $slew_bound] worst over
    return [list $kept [llength $over] $worst]
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the global route's
# parasitics now give afresh.
set ::clock_tree_built 1
source $::env(BRANIEWO_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(PORT_CLOCKS_TCL)
set ::port_clocks::sink_slew_bound $::route_clocks::slew_bound

lassign [port_clocks::clock_pins_over $::route_clocks::slew_bound] slew_worst slew_over
puts "global_route_post: before the moves, clock pins up to [format %.1f $slew_worst] ps of slew at the typical corner, [llength $slew_over] over $::route_clocks::slew_bound ps"
set port_cells [port_clocks::port_cells]
lassign [port_clocks::report core_clk $port_cells 30.0] port_worst port_over
puts "global_route_post: before the moves, port registers up to [format %.1f $port_worst] ps from the mean, $port_over over 30.0 ps"
set wire_model [route_clocks::fit_wire $block core_clk]
route_clocks::shift_gates $block core_clk $port_cells 30.0 60 1 $wire_model
route_clocks::rehang $block core_clk $port_cells 30.0 60 8 $wire_model 4
set dangling [route_clocks::remove_dangling $block]
puts "global_route_post: $dangling tree buffers without sinks removed"
lassign [port_clocks::report core_clk $port_cells 30.0] port_worst port_over
puts "global_route_post: after the moves, port registers up to [format %.1f $port_worst] ps from the mean, $port_over over 30.0 ps"

# A branch whose every net near its registers is late takes faster flavours
# on its clock path, as the ECO does on the routed database. In run b2 the
# moves left 17 port registers over sign-off's 55.6 ps, all on west-edge
# leaves at the end of the branch farthest from the register tree's root.
# Each trial swap is measured on parasitics estimated again from the global
# route: without that, b3's swaps read 99.6 ps worst where a fresh estimate
# read 68.8 ps, with the west-edge leaves untouched. b4 estimated from
# placement first as well (30 to 38 s a trial, 70 min of the hook). On b4's
# global route, three trial swaps (two leaf buffers and clkbuf_5_3_0) read
# the same worst port register, count over 30 ps and probe register offset
# to 0.001 ps from the global route's estimate alone (19 to 21 s) as from
# both; re-estimating only the swapped buffer's nets
# (est::estimate_parasitic_net) read the worst register 3 ps off after the
# clkbuf_5_3_0 swap, so it is not used. The bound is 40 ps, sign-off's
# 55.6 ps less r1's largest change from global route to the extracted route
# (12.9 ps) and some room; at 30 ps the 184 registers over it would each walk
# their clock paths. A flavour swap keeps the cell's footprint, so the global
# route stands.
lassign [port_clocks::swap_paths core_clk $port_cells 40.0 {
    estimate_parasitics -global_routing
}] path_swaps
lassign [port_clocks::report core_clk $port_cells 30.0] port_worst port_over
puts "global_route_post: $path_swaps clock path cells swapped, port registers up to [format %.1f $port_worst] ps from the mean, $port_over over 30.0 ps"

# The tree and the moves above can leave clock pins over the slew bound,
# where a leaf's sinks stretch far from its driver. Sinks over the bound
# move to nearer nets of their tree, port registers only within 30 ps of
# the mean.
lassign [route_clocks::relieve $block core_clk $port_cells 30.0 30 4 $wire_model 3] slew_moves slew_left slew_worst
lassign [port_clocks::report core_clk $port_cells 30.0] port_worst port_over
puts "global_route_post: $slew_moves clock sinks moved for slew; clock pins up to [format %.1f $slew_worst] ps at the typical corner, $slew_left over $::route_clocks::slew_bound ps; port registers up to [format %.1f $port_worst] ps from the mean, $port_over over 30.0 ps"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The moves change the hold and setup of the moved registers' paths, and the
# port budgets follow the new mean.
source $::env(BRANIEWO_SDC)
set_propagated_clock [all_clocks]
# After a clock pin has moved, the resizer stopped with EST-0104
# (inconsistent parasitics state) on global-route parasitics, whether the
# moved nets were routed again incrementally or in full, and ran when the
# parasitics were estimated from placement first and then from the global
# route again (single-move trials on run b2's global route). As in the
# flow's own repair, the incremental route follows the legalization only.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
lassign [port_clocks::report core_clk $port_cells 30.0] port_worst port_over
puts "global_route_post: after repair, port registers up to [format %.1f $port_worst] ps from the mean, $port_over over 30.0 ps"
lassign [port_clocks::clock_pins_over $::route_clocks::slew_bound] slew_worst slew_over
puts "global_route_post: after repair, clock pins up to [format %.1f $slew_worst] ps of slew at the typical corner, [llength $slew_over] over $::route_clocks::slew_bound ps"
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
