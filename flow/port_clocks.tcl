# ============================================================================
# port_clocks.tcl  Port registers near the mean clock arrival
# ============================================================================
#
# Sourced by the tree hook (flow/hooks/cts_post.tcl) and by the ECO
# (flow/eco_repair.tcl), once the SDC is loaded and the clocks propagate.
# Sign-off holds every register on a port path within 5% of the period
# (55.6 ps) of the mean clock arrival, at every corner. Its measure is the
# latency of the active edge midway between early and late, with macros
# left out of the mean; ::clock_arrival::latencies from /opt/signoff/sdc.tcl,
# which the SDC sources, gives exactly that for each corner loaded.

namespace eval port_clocks {
    variable tops {}
}

# A database's written SDC does not source sign-off's file.
if {[info commands ::clock_arrival::latencies] eq ""} {
    source /opt/signoff/sdc.tcl
}

# Topmost net of a chain of clock buffers, at the clock port or a clock gate.
proc port_clocks::tree_top {net} {
    variable tops
    if {[dict exists $tops $net]} {
        return [dict get $tops $net]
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
    dict set tops $net $top
    return $top
}

# Names of the cells that end a path from an input or start one to an output.
proc port_clocks::port_cells {} {
    set cells {}
    foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set cells [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        dict set cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
    }
    return [dict keys $cells]
}

# {pins means}: each register clock pin of the clock with {corner ps}, and
# the mean of each corner, as sign-off measures them.
proc port_clocks::arrivals {clock} {
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set pins {}
    set sums {}
    dict for {pin corners} [dict get $all $clock] {
        dict for {corner time} $corners {
            dict set pins [sta::get_full_name $pin] $corner [expr {$time * 1e12}]
            dict lappend sums $corner [expr {$time * 1e12}]
        }
    }
    set means [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    return [list $pins $means]
}

# Largest distance from the mean over the corners, for {corner ps}.
proc port_clocks::offset {corners means {extra 0.0}} {
    set worst 0.0
    dict for {corner time} $corners {
        set worst [expr {max($worst, abs($time + $extra - [dict get $means $corner]))}]
    }
    return $worst
}

# {worst over}: the port registers' largest offset and how many exceed bound.
proc port_clocks::report {clock cells bound} {
    lassign [arrivals $clock] pins means
    set worst 0.0
    set over 0
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_clock==1"] {
            set name [get_full_name $pin]
            if {[dict exists $pins $name]} {
                set off [offset [dict get $pins $name] $means]
                set worst [expr {max($worst, $off)}]
                incr over [expr {$off > $bound}]
            }
        }
    }
    return [list $worst $over]
}

# Moves each port register of the clock that lies more than bound ps from
# the mean (worst corner) to the net of its own tree (below the same clock
# gate or the clock port) that brings it nearest to the mean within reach um,
# counting ps_per_um for each micron from the net's driver, and no net takes
# more than share of them. A move must gain 10 ps, and a register moves
# once. refresh runs at the start of each round, which measures afresh.
# Returns {moved nets}, the nets given or left by a register.
# {net top x y driver} for each net of the clock trees.
proc port_clocks::tree_nets {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                lappend found [list $net [tree_top $net] $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $found
}

# {corner ps} of the clock's midway arrival at a pin, by name.
proc port_clocks::pin_arrival {name clock} {
    set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
    if {![dict exists $times $clock]} {
        return {}
    }
    return [dict map {corner time} [dict get $times $clock] {expr {$time * 1e12}}]
}

proc port_clocks::rehang {block clock cells bound reach share ps_per_um rounds refresh} {
    set units [$block getDbUnitsPerMicron]
    set tree_nets [tree_nets $block]
    set taken {}
    set touched {}
    set touched_cells {}
    set moved_all 0
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        uplevel #0 $refresh
        lassign [arrivals $clock] pins means
        set moved 0
        set worst 0.0
        set over 0
        set driver_times {}
        foreach cell $cells {
            set clock_pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_clock==1"]
            if {[llength $clock_pin] != 1 || ![dict exists $pins [get_full_name $clock_pin]]} {
                continue
            }
            set off [offset [dict get $pins [get_full_name $clock_pin]] $means]
            set worst [expr {max($worst, $off)}]
            if {$off <= $bound} {
                continue
            }
            incr over
            if {$round > $rounds || [dict exists $touched_cells $cell]} {
                continue
            }
            regsub -all {([][])} $cell {\\\1} escaped
            set inst [$block findInst $escaped]
            set clock_name [get_full_name $clock_pin]
            set iterm [$inst findITerm [string range $clock_name [expr {[string last / $clock_name] + 1}] end]]
            set net [$iterm getNet]
            set top [tree_top $net]
            lassign [$iterm getAvgXY] found x y
            set best ""
            set best_off [expr {$off - 10.0}]
            foreach entry $tree_nets {
                lassign $entry other other_top other_x other_y driver
                if {$other_top ne $top || $other eq $net} {
                    continue
                }
                set distance [expr {double(abs($other_x - $x) + abs($other_y - $y)) / $units}]
                if {$distance > $reach || ([dict exists $taken $other] && [dict get $taken $other] >= $share)} {
                    continue
                }
                if {![dict exists $driver_times $driver]} {
                    dict set driver_times $driver [pin_arrival $driver $clock]
                }
                if {![dict size [dict get $driver_times $driver]]} {
                    continue
                }
                set estimate [offset [dict get $driver_times $driver] $means [expr {$ps_per_um * $distance}]]
                if {$estimate < $best_off} {
                    set best $other
                    set best_off $estimate
                }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect $best
                dict incr taken $best
                dict set touched [$net getName] $net
                dict set touched [$best getName] $best
                dict set touched_cells $cell 1
                incr moved
            }
        }
        puts "port_clocks: round $round, port registers of $clock up to [format %.1f $worst] ps from the mean, $over over $bound ps, $moved moved"
        incr moved_all $moved
        if {!$moved} {
            break
        }
    }
    return [list $moved_all $touched]
}

# A clock gate whose whole tree arrives early or late leaves its port
# registers no better net below it. Such a gate's clock pin moves to the net
# of its own parent tree within reach um that brings its port registers
# nearest to the mean, which shifts every register below it alike; the move
# must gain 10 ps. Returns {moved nets}.
proc port_clocks::shift_gates {block clock cells bound reach ps_per_um} {
    set units [$block getDbUnitsPerMicron]
    lassign [arrivals $clock] pins means
    set groups {}
    foreach cell $cells {
        set clock_pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_clock==1"]
        if {[llength $clock_pin] != 1 || ![dict exists $pins [get_full_name $clock_pin]]} {
            continue
        }
        set corners [dict get $pins [get_full_name $clock_pin]]
        if {[offset $corners $means] <= $bound} {
            continue
        }
        regsub -all {([][])} $cell {\\\1} escaped
        set inst [$block findInst $escaped]
        set net [[$inst findITerm [lindex [split [get_full_name $clock_pin] /] end]] getNet]
        dict lappend groups [tree_top $net] $corners
    }
    set tree_nets [tree_nets $block]
    set moved 0
    set touched {}
    dict for {top registers} $groups {
        set gate NULL
        foreach iterm [$top getITerms] {
            if {[$iterm isOutputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "NULL" || [$gate findITerm CLK] eq "NULL" || [[$gate findITerm CLK] getNet] eq "NULL"} {
            puts "port_clocks: [llength $registers] port registers below [$top getName] have no clock gate to move"
            continue
        }
        set gate_pin [$gate findITerm CLK]
        set net [$gate_pin getNet]
        set now [pin_arrival "[$gate getName]/CLK" $clock]
        lassign [$gate_pin getAvgXY] ok x y
        set worst 0.0
        foreach corners $registers {
            set worst [expr {max($worst, [offset $corners $means])}]
        }
        set best ""
        set best_worst [expr {$worst - 10.0}]
        foreach entry $tree_nets {
            lassign $entry other other_top other_x other_y driver
            if {$other_top ne [tree_top $net] || $other eq $net} {
                continue
            }
            set distance [expr {double(abs($other_x - $x) + abs($other_y - $y)) / $units}]
            if {$distance > $reach} {
                continue
            }
            set times [pin_arrival $driver $clock]
            if {![dict size $times]} {
                continue
            }
            set new_worst 0.0
            foreach corners $registers {
                dict for {corner time} $corners {
                    set shifted [expr {$time + [dict get $times $corner] + $ps_per_um * $distance - [dict get $now $corner]}]
                    set new_worst [expr {max($new_worst, abs($shifted - [dict get $means $corner]))}]
                }
            }
            if {$new_worst < $best_worst} {
                set best $other
                set best_worst $new_worst
            }
        }
        if {$best eq ""} {
            puts "port_clocks: no net of its parent tree brings the gate [$gate getName] 10 ps nearer, [format %.1f $worst] ps"
            continue
        }
        $gate_pin disconnect
        $gate_pin connect $best
        dict set touched [$net getName] $net
        dict set touched [$best getName] $best
        incr moved
        puts "port_clocks: gate [$gate getName] moved from [$net getName] to [$best getName], its port registers from [format %.1f $worst] to about [format %.1f $best_worst] ps"
    }
    return [list $moved $touched]
}

# ----------------------------------------------------------------------------
# Flavour swaps on the clock path
# ----------------------------------------------------------------------------

# A flavour twin has the footprint and pins of the cell it replaces, so a
# swap keeps every wire of a routed database. faster is 1 for the next faster
# threshold voltage (RVT, LVT, SLVT) and 0 for the next slower. NULL where
# the cell has no such twin.
proc port_clocks::flavour_step {master faster} {
    set order {R L SL}
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
        return NULL
    }
    set index [expr {[lsearch $order $flavour] + ($faster ? 1 : -1)}]
    if {$index < 0 || $index >= [llength $order]} {
        return NULL
    }
    return [[ord::get_db] findMaster $stem[lindex $order $index]]
}

# Buffers, inverters and clock gates from a clock pin up to the clock port,
# nearest first; the walk stops at a port or a macro.
proc port_clocks::clock_path {pin_name} {
    set path {}
    set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
    while {[$iterm getNet] ne "NULL"} {
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        set input NULL
        foreach name {A CLK} {
            set input [$inst findITerm $name]
            if {$input ne "NULL"} {
                break
            }
        }
        if {[[$inst getMaster] isBlock] || $input eq "NULL"} {
            break
        }
        lappend path $inst
        set iterm $input
    }
    return $path
}

# Sign-off holds clock pins to 60 ps of slew at the typical corner. The
# sessions that call the procedures below load that corner as typ
# (flow/config.mk, GUARD_CORNERS in the Makefile), and sink_slew_bound is
# the guard's bound there: 58 ps on the extracted parasitics of the ECO. The
# hook after global routing sets a lower bound for the global route's
# estimates. No bound at the slow corner stands in for it: the BUFx12's
# output slew there is 1.41 to 1.53 times the typical one, but a long wire
# adds nearly the same slew at both corners.
set port_clocks::sink_slew_bound 58.0
set port_clocks::typ_scenes {}

# Scenes of the typical corner. A session without it stops with an error, so
# that no guard passes without reading the slew.
proc port_clocks::typ_scenes {} {
    variable typ_scenes
    if {![llength $typ_scenes]} {
        if {[catch {sta::find_scenes typ} found] || ![llength $found]} {
            error "port_clocks: the typical corner (typ) is not loaded, so the clock-pin slew cannot be checked"
        }
        set typ_scenes $found
    }
    return $typ_scenes
}

# Slew in ps at a pin of the timer, at the typical corner, the larger of the
# rising and the falling edge.
proc port_clocks::typ_slew {pin} {
    set scenes [typ_scenes]
    set worst 0.0
    foreach vertex [$pin vertices] {
        foreach edge {rise fall} {
            set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
        }
    }
    return $worst
}

# The timer's pin of a database pin.
proc port_clocks::sta_pin {iterm} {
    return [get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Largest typical-corner slew over the sink pins of a database net.
proc port_clocks::net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            set worst [expr {max($worst, [typ_slew [sta_pin $iterm]])}]
        }
    }
    return $worst
}

# {worst pins}: the largest typical-corner slew over the clock pins of the
# design's registers, clock gates and macros, and {pin ps} for each pin over
# bound.
proc port_clocks::clock_pins_over {bound} {
    set worst 0.0
    set over {}
    foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [typ_slew $pin]
        set worst [expr {max($worst, $slew)}]
        if {$slew > $bound} {
            lappend over [list [get_full_name $pin] $slew]
        }
    }
    return [list $worst $over]
}

# Clock sink pins below a clock cell, through the buffers, inverters and
# clock gates of its tree, whose slew at the typical corner is over bound.
proc port_clocks::slow_sinks {inst bound} {
    set slow {}
    set cells [list $inst]
    while {[llength $cells]} {
        set cells [lassign $cells cell]
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set master [[$load getInst] getMaster]
                if {[$master isSequential] || [$master isBlock]} {
                    set pin [sta_pin $load]
                    if {[typ_slew $pin] > $bound} {
                        lappend slow [get_full_name $pin]
                    }
                } elseif {[regexp {^(BUF|INV|CKINV|ICG)} [$master getName]]} {
                    lappend cells [$load getInst]
                }
            }
        }
    }
    return $slow
}

# Signed distance from the mean at the corner where it is largest.
proc port_clocks::signed_offset {corners means} {
    set worst 0.0
    dict for {corner time} $corners {
        set off [expr {$time - [dict get $means $corner]}]
        if {abs($off) > abs($worst)} {
            set worst $off
        }
    }
    return $worst
}

# Sum over the port registers of their distance beyond bound, in ps, and the
# registers with their clock pin names and signed offsets.
proc port_clocks::excess {clock cells bound} {
    lassign [arrivals $clock] pins means
    set total 0.0
    set registers {}
    foreach cell $cells {
        foreach pin [get_pins -quiet -of_objects [get_cells $cell] -filter "is_clock==1"] {
            set name [get_full_name $pin]
            if {[dict exists $pins $name]} {
                set off [signed_offset [dict get $pins $name] $means]
                set total [expr {$total + max(0.0, abs($off) - $bound)}]
                lappend registers [list $name $off]
            }
        }
    }
    return [list $total $registers $means]
}

# Each port register more than bound ps from the mean takes the next faster
# (late register) or slower (early register) flavour on the cells of its
# clock path, nearest first, while it stays over the bound. A slower swap
# that leaves more clock sinks below it over sink_slew_bound is taken back. A swap that
# brings the register 0.5 ps nearer to the old means is measured again over
# every port register, and stays only if their summed distance beyond the
# bound falls by 0.5 ps: a swap high in the tree moves the means and other
# port registers too. No cell moves both ways. refresh runs after each swap
# and each take-back: on global-route parasitics the timer read a swapped
# buffer's net without its wire (b3: a register read 27.2 ps after a swap
# and 58.6 ps once the parasitics were estimated again). The extracted
# parasitics of the ECO need none. Returns {swapped names}.
proc port_clocks::swap_paths {clock cells bound {refresh {}}} {
    lassign [excess $clock $cells $bound] total registers means
    set over {}
    foreach register $registers {
        if {abs([lindex $register 1]) > $bound} {
            lappend over $register
        }
    }
    set swapped {}
    set direction {}
    foreach register [lsort -real -decreasing -index 1 $over] {
        lassign $register name off
        set faster [expr {$off > 0}]
        foreach inst [clock_path $name] {
            # pin_arrival reads the timer as it stands: bring it up to date.
            sta::worst_slack_cmd max
            set now [signed_offset [pin_arrival $name $clock] $means]
            if {abs($now) <= $bound} {
                break
            }
            set key [$inst getName]
            if {[dict exists $direction $key] && [dict get $direction $key] != $faster} {
                continue
            }
            set twin [flavour_step [$inst getMaster] $faster]
            if {$twin eq "NULL"} {
                continue
            }
            set old [$inst getMaster]
            if {!$faster} {
                set slow_before [llength [slow_sinks $inst $::port_clocks::sink_slew_bound]]
            }
            $inst swapMaster $twin
            uplevel #0 $refresh
            sta::worst_slack_cmd max
            set after [signed_offset [pin_arrival $name $clock] $means]
            set kept 0
            if {!$faster && [llength [slow_sinks $inst $::port_clocks::sink_slew_bound]] > $slow_before} {
                set after $now
            }
            if {abs($after) <= abs($now) - 0.5} {
                lassign [excess $clock $cells $bound] new_total new_registers new_means
                set kept [expr {$new_total <= $total - 0.5}]
            }
            if {!$kept} {
                $inst swapMaster $old
                uplevel #0 $refresh
                continue
            }
            puts "port_clocks: $key [$old getName] -> [$twin getName], $name from [format %.1f $now] ps, port registers [format %.1f $total] to [format %.1f $new_total] ps beyond the bound in all"
            set total $new_total
            set means $new_means
            dict set direction $key $faster
            lappend swapped $key
        }
    }
    return [list [llength $swapped] $swapped]
}
