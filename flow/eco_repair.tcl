# ============================================================================
# eco_repair.tcl  Clock leaf, port register, slew and timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the final report's SPEF serves
# every corner: slow, fast and the typical one, at which the clock-pin slew
# is checked (GUARD_CORNERS in the Makefile). Nets that the ECO changes get
# placement estimates, and every other net keeps its extracted parasitics.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
est::set_parasitics_src placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

# ----------------------------------------------------------------------------
# Flavour swaps
# ----------------------------------------------------------------------------

# An SLVT twin has the footprint and pins of the cell it replaces, so the
# swap leaves every wire as routed and needs no detailed route. Drivers are
# swapped up to 5% inside the 320 ps slew limit. Buffering, which needs the
# router again, starts only for a pin still over 316 ps or a path still
# failing. On P9 the flow's slew and setup agreed with sign-off's to 0.1 ps.
set slew_target 304
set slew_bound 316
set setup_target 5
set hold_target 0
set hold_aim 2

proc faster_twin {master} {
    if {[regsub {_ASAP7_75t_(R|L)$} [$master getName] {_ASAP7_75t_SL} name]} {
        return [[ord::get_db] findMaster $name]
    }
    return NULL
}

proc slew_violators {limit} {
    set_max_transition $limit [current_design]
    with_output_to_variable text {
        report_check_types -max_slew -violators
    }
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc swap_driver {block pin_name} {
    # The timer prints instance names without the database's escapes.
    set slash [string last / $pin_name]
    if {$slash < 0} {
        set pin [$block findBTerm $pin_name]
    } else {
        regsub -all {([][])} [string range $pin_name 0 [expr {$slash - 1}]] {\\\1} inst_name
        set inst [$block findInst $inst_name]
        set pin NULL
        if {$inst ne "NULL"} {
            set pin [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
        }
    }
    if {$pin eq "NULL"} {
        error "eco: no pin $pin_name"
    }
    foreach driver [[$pin getNet] getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set twin [faster_twin [[$driver getInst] getMaster]]
        if {$twin eq "NULL"} {
            return 0
        }
        [$driver getInst] swapMaster $twin
        return 1
    }
    return 0
}

set swapped 0
foreach pin [slew_violators $slew_target] {
    incr swapped [swap_driver $block $pin]
}
puts "eco: $swapped slew drivers swapped to SLVT"

# ----------------------------------------------------------------------------
# Clock-pin slew
# ----------------------------------------------------------------------------

# Sign-off holds clock pins to 60 ps at the typical corner. The driver of
# each clock pin over port_clocks::sink_slew_bound (58 ps) there takes the
# next faster flavour, nearest the pin first, while the pin stays over; a
# swap that does not take the worst sink of the driver's net down by 0.3 ps
# goes back. The port register and hold swaps below see the new arrivals.
source $::env(PORT_CLOCKS_TCL)
lassign [port_clocks::clock_pins_over $port_clocks::sink_slew_bound] clock_slew_worst clock_slew_over
puts "eco: clock pins up to [format %.1f $clock_slew_worst] ps of slew at the typical corner, [llength $clock_slew_over] over $port_clocks::sink_slew_bound ps"
set clock_slew_swaps 0
foreach entry [lsort -real -decreasing -index 1 $clock_slew_over] {
    set pin_name [lindex $entry 0]
    set sink [sta::sta_to_db_pin [get_pins $pin_name]]
    set net [$sink getNet]
    if {[port_clocks::typ_slew [get_pins $pin_name]] <= $port_clocks::sink_slew_bound} {
        continue
    }
    foreach inst [lrange [port_clocks::clock_path $pin_name] 0 0] {
        set twin [port_clocks::flavour_step [$inst getMaster] 1]
        if {$twin eq "NULL"} {
            continue
        }
        set before [port_clocks::net_slew $net]
        set old [$inst getMaster]
        $inst swapMaster $twin
        set after [port_clocks::net_slew $net]
        if {$after > $before - 0.3} {
            $inst swapMaster $old
            continue
        }
        puts "eco: clock driver [$inst getName] [$old getName] -> [$twin getName], its sinks [format %.1f $before] to [format %.1f $after] ps at the typical corner"
        incr clock_slew_swaps
    }
}
lassign [port_clocks::clock_pins_over $port_clocks::sink_slew_bound] clock_slew_worst clock_slew_over
puts "eco: $clock_slew_swaps clock drivers swapped; clock pins up to [format %.1f $clock_slew_worst] ps at the typical corner, [llength $clock_slew_over] over $port_clocks::sink_slew_bound ps"

# ----------------------------------------------------------------------------
# Port registers by flavour
# ----------------------------------------------------------------------------

# Port registers more than 50 ps from the mean clock arrival at either
# corner (sign-off's bar is 55.6 ps; the typical corner, not loaded here,
# lies between the two) first take flavour swaps on their clock path. Those
# still over the bound move to another net of their tree below, which needs
# the router again.
set port_cells [port_clocks::port_cells]
set port_bound 50.0
# The swaps aim at port_bound; the database leaves without the router when
# no port register is over port_accept, 3 ps inside sign-off's bar, since the
# ECO's measure read sign-off's figures to 0.1 ps on P10.
set port_accept 52.6
lassign [port_clocks::report core_clk $port_cells $port_bound] port_worst port_left
puts "eco: port registers up to [format %.1f $port_worst] ps from the mean clock arrival, $port_left over $port_bound ps"
lassign [port_clocks::swap_paths core_clk $port_cells $port_bound] clock_swaps
lassign [port_clocks::report core_clk $port_cells $port_bound] port_worst port_left
puts "eco: $clock_swaps clock path cells swapped; port registers up to [format %.1f $port_worst] ps, $port_left over $port_bound ps"

# ----------------------------------------------------------------------------
# Setup and hold by flavour
# ----------------------------------------------------------------------------

# Cells that drive the data path of a timing path, launch register included,
# as {inst stage_delay}, largest delay first.
proc path_drivers {path} {
    set drivers {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name $pin]
        if {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} {
            set delay [expr {$previous eq "" ? $arrival : $arrival - $previous}]
            lappend drivers [list [[sta::sta_to_db_pin $pin] getInst] $delay]
        }
        set previous $arrival
    }
    return [lsort -real -decreasing -index 1 $drivers]
}

# The worst setup path takes the next faster flavour on one of its drivers,
# the slowest stage first, while setup is short of target. A swap stays if
# the endpoint gains 0.3 ps and hold stays at or above its floor.
proc setup_swaps {target hold_floor limit} {
    set swapped 0
    while {$swapped < $limit && [worst_slack -max] < $target} {
        # A path found is stale after any later timing query, so it is read
        # at once.
        set hold_before [worst_slack -min]
        set path [lindex [find_timing_paths -path_delay max -sort_by_slack] 0]
        set endpoint [get_property $path endpoint]
        set before [get_property $path slack]
        set drivers [path_drivers $path]
        set done 0
        foreach driver $drivers {
            set inst [lindex $driver 0]
            set twin [port_clocks::flavour_step [$inst getMaster] 1]
            if {$twin eq "NULL"} {
                continue
            }
            set old [$inst getMaster]
            $inst swapMaster $twin
            if {[get_property $endpoint slack_max] >= $before + 0.3
                && [worst_slack -min] >= min($hold_floor, $hold_before)} {
                puts "eco: setup [get_full_name $endpoint] [format %.1f $before] ps, [$inst getName] [$old getName] -> [$twin getName]"
                incr swapped
                set done 1
                break
            }
            $inst swapMaster $old
        }
        if {!$done} {
            break
        }
    }
    return $swapped
}

# Each endpoint short of the hold target takes the next slower flavour on a
# driver of its worst hold path, launch register included; or else on one of
# the four cells of the launch register's clock path nearest to it, which
# moves the launch edge later; or else the next faster flavour on one of the
# four nearest cells of the capture clock path, which moves the capture edge
# earlier. A swap stays if the endpoint gains 0.3 ps, the total negative
# hold slack does not grow, setup stays at or above its floor, and, for a
# clock cell, the port registers' summed distance beyond the port bound does
# not grow. A launch clock cell made slower must also leave no more clock
# sinks below it over port_clocks::sink_slew_bound. With clock_paths 0 only data-path drivers are tried.
proc hold_swaps {target setup_floor limit cells bound clock_paths} {
    set swapped {}
    # Paths found are stale after any later timing query, so only names are
    # kept.
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    # The port registers' excess changes only with an accepted swap.
    lassign [port_clocks::excess core_clk $cells $bound] excess_now
    foreach name $endpoints {
        set endpoint [get_pins $name]
        set capture [get_pins -quiet -of_objects [get_cells -of_objects $endpoint] -filter "is_clock==1"]
        for {set round 0} {$round < 8 && [llength $swapped] < $limit} {incr round} {
            set setup_before [worst_slack -max]
            set tns_before [sta::total_negative_slack_cmd min]
            set path [lindex [find_timing_paths -to $endpoint -path_delay min] 0]
            set before [get_property $path slack]
            if {$before >= $target} {
                break
            }
            set candidates {}
            foreach driver [path_drivers $path] {
                lappend candidates [list [lindex $driver 0] 0 0]
            }
            set launch [get_pins -quiet -of_objects [get_cells -quiet -of_objects [get_property $path startpoint]] -filter "is_clock==1"]
            if {!$clock_paths} {
                set launch {}
                set capture {}
            }
            if {[llength $launch] == 1} {
                foreach inst [lrange [port_clocks::clock_path [get_full_name $launch]] 0 3] {
                    lappend candidates [list $inst 0 1]
                }
            }
            if {[llength $capture] == 1} {
                foreach inst [lrange [port_clocks::clock_path [get_full_name $capture]] 0 3] {
                    lappend candidates [list $inst 1 1]
                }
            }
            set done 0
            foreach candidate $candidates {
                lassign $candidate inst faster on_clock
                set twin [port_clocks::flavour_step [$inst getMaster] $faster]
                if {$twin eq "NULL"} {
                    continue
                }
                set old [$inst getMaster]
                if {$on_clock && !$faster} {
                    set slow_before [llength [port_clocks::slow_sinks $inst $port_clocks::sink_slew_bound]]
                }
                $inst swapMaster $twin
                set kept [expr {[get_property $endpoint slack_min] >= $before + 0.3
                    && [sta::total_negative_slack_cmd min] >= $tns_before
                    && [worst_slack -max] >= min($setup_floor, $setup_before)}]
                if {$kept && $on_clock && !$faster} {
                    set kept [expr {[llength [port_clocks::slow_sinks $inst $port_clocks::sink_slew_bound]] <= $slow_before}]
                }
                if {$kept && $on_clock} {
                    lassign [port_clocks::excess core_clk $cells $bound] excess_after
                    set kept [expr {$excess_after <= $excess_now}]
                    if {$kept} {
                        set excess_now $excess_after
                    }
                }
                if {$kept} {
                    puts "eco: hold $name [format %.1f $before] ps, [$inst getName] [$old getName] -> [$twin getName]"
                    lappend swapped [list $inst $old]
                    set done 1
                    break
                }
                $inst swapMaster $old
            }
            if {!$done} {
                break
            }
        }
    }
    return $swapped
}

set setup_swapped [setup_swaps $setup_target $hold_target 40]
set hold_swapped [hold_swaps $hold_target $setup_target 120 $port_cells $port_bound 1]
# Then a margin: endpoints under hold_aim take data-path swaps only. A clock
# cell swapped for an endpoint that already passes moves the edges of many
# others, and aiming the first walk at 2 ps left -3.5 ps on P10 (P10t).
lappend hold_swapped {*}[hold_swaps $hold_aim $setup_target 60 $port_cells $port_bound 0]

# A slower flavour drives its net with a slower edge: a hold swap whose cell
# now drives a pin over the slew bound is taken back.
set reverted 0
foreach pin [slew_violators $slew_bound] {
    foreach entry $hold_swapped {
        lassign $entry inst old
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach load [[$iterm getNet] getITerms] {
                    set load_name [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]
                    if {$load_name eq $pin && [$inst getMaster] ne $old} {
                        $inst swapMaster $old
                        incr reverted
                    }
                }
            }
        }
    }
}
puts "eco: [llength $hold_swapped] hold swaps, $reverted taken back for slew; $setup_swapped setup swaps"

# Setup is repaired by buffering only on the routing path below:
# repair_timing here, on a database whose global routes are not loaded,
# crashed in the global router's callback of swapMaster (P10).

# Sign-off judges the slew at Liberty pins. An output port's own slew, at
# the end of its wire with the SDC's 10 fF load, is the project's own
# bound: it is reported, and upsizing its driver waits for the routing path.
set slew_pins {}
set slew_ports {}
foreach pin [slew_violators $slew_bound] {
    if {[string first / $pin] < 0} {
        lappend slew_ports $pin
    } else {
        lappend slew_pins $pin
    }
}
set slew_left [llength $slew_pins]
lassign [port_clocks::report core_clk $port_cells $port_accept] port_worst port_left
set setup_left [expr {[worst_slack -max] < $setup_target}]
set hold_left [expr {[worst_slack -min] < $hold_target}]
lassign [port_clocks::clock_pins_over $port_clocks::sink_slew_bound] clock_slew_worst clock_slew_over
puts "eco: after swaps, clock pins up to [format %.1f $clock_slew_worst] ps at the typical corner, [llength $clock_slew_over] over $port_clocks::sink_slew_bound ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "eco: after swaps $slew_left slew pins over $slew_bound ps (output ports over it: [expr {[llength $slew_ports] ? $slew_ports : "none"}]), port registers up to [format %.1f $port_worst] ps with $port_left over $port_accept ps, setup [expr {$setup_left ? "open" : "met"}], hold [expr {$hold_left ? "open" : "met"}]"

if {!$slew_left && !$setup_left && !$hold_left && !$port_left} {
    write_db $::env(RESULTS_DIR)/5_eco_repair.odb
    exit 0
}

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

set before {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Clock leaves across macros
# ----------------------------------------------------------------------------

# The tree builder clusters sinks by distance alone, so a few leaves reach
# flops on the far side of a line-buffer macro. Their routes run around the
# macro (34 fF on one leaf of the shift clock), which can break the clock slew
# and port skew limits. Such a sequential sink (flop or clock gate) moves to
# the nearest leaf of the same clock whose straight path to it crosses no
# macro, but only when its clock pin is over port_clocks::sink_slew_bound
# at the typical corner, at which sign-off holds clock pins to 60 ps.
# A move changes the arrivals of every register below a moved clock gate:
# on c2, 14 moves of sinks at 17 to 82 ps took hold from +0.5 to -16.4 ps,
# the repair added 379 hold buffers, and the route of the 807 nets that lost
# their wires stopped twice with DRT-1231.
set clock_slew_bound $port_clocks::sink_slew_bound
set clock_slews {}
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
    if {[get_property $pin direction] eq "input"} {
        dict set clock_slews [get_full_name $pin] [port_clocks::typ_slew $pin]
    }
}
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc macro_crossing {x0 y0 x1 y1} {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set crossing 0.0
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        set enter 0.0
        set leave 1.0
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        foreach {p q} [list [expr {-$dx}] [expr {$x0 - $left}] $dx [expr {$right - $x0}] \
                           [expr {-$dy}] [expr {$y0 - $bottom}] $dy [expr {$top - $y0}]] {
            if {$p == 0} {
                if {$q < 0} {
                    set leave -1.0
                }
                continue
            }
            set t [expr {double($q) / $p}]
            if {$p < 0} {
                set enter [expr {max($enter, $t)}]
            } else {
                set leave [expr {min($leave, $t)}]
            }
        }
        if {$enter < $leave} {
            set crossing [expr {$crossing + ($leave - $enter) * $length}]
        }
    }
    return $crossing
}

set leaves {}
foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lassign [$iterm getAvgXY] found x y
                dict lappend leaves $root [list $net $x $y]
            }
        }
    }
}

set clock_nets {}
set moved_sinks 0
dict for {root group} $leaves {
    foreach leaf $group {
        lassign $leaf net x y
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential]} {
                continue
            }
            lassign [$iterm getAvgXY] found sink_x sink_y
            if {[macro_crossing $x $y $sink_x $sink_y] < 5000} {
                continue
            }
            set pin_name [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
            if {![dict exists $clock_slews $pin_name]} {
                error "eco: no clock slew for $pin_name"
            }
            set slew [dict get $clock_slews $pin_name]
            if {$slew <= $clock_slew_bound} {
                puts "eco: [$inst getName] behind a macro, clock slew [format %.1f $slew] ps, left on [$net getName]"
                continue
            }
            set best ""
            foreach other $group {
                lassign $other other_net other_x other_y
                if {$other_net eq $net || [macro_crossing $other_x $other_y $sink_x $sink_y] > 0} {
                    continue
                }
                set distance [expr {abs($other_x - $sink_x) + abs($other_y - $sink_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $other_net
                    set best_distance $distance
                }
            }
            if {$best eq ""} {
                puts "eco: no leaf of $root reaches [$inst getName] without a macro in the way"
                continue
            }
            $iterm disconnect
            $iterm connect $best
            dict set clock_nets [$net getName] $net
            dict set clock_nets [$best getName] $best
            puts "eco: [$inst getName] moved from [$net getName] to [$best getName]"
            incr moved_sinks
        }
    }
}
puts "eco: $moved_sinks clock sinks moved"

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Nets that are not routed again keep their extracted parasitics, so each
# round measures the arrivals at the others' wire estimates.
lassign [port_clocks::rehang $block core_clk $port_cells $port_bound 60 8 0.5 3 {}] moved_ports port_nets
lassign [port_clocks::shift_gates $block core_clk $port_cells $port_bound 60 0.5] moved_gates gate_nets
dict for {name net} [dict merge $port_nets $gate_nets] {
    dict set clock_nets $name $net
}
lassign [port_clocks::report core_clk $port_cells $port_bound] port_worst port_left
puts "eco: $moved_ports port registers and $moved_gates clock gates moved; port registers up to [format %.1f $port_worst] ps from the mean, $port_left over $port_bound ps"

# ----------------------------------------------------------------------------
# Output drivers
# ----------------------------------------------------------------------------

# An output port's buffer drives the 10 fF load of the SDC over the wire to
# its pin, and repair_design leaves a port over the bound alone (P10:
# lat_data[37] at 326 ps from an SLVT BUFx2). Such a driver takes the next
# larger buffer of its flavour.
proc upsize_driver {block port} {
    set sizes {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
    foreach driver [[[$block findBTerm $port] getNet] getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        if {![regexp {^BUF(x[0-9]+f?)(_ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> size flavour]} {
            return 0
        }
        foreach larger [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
            set master [[ord::get_db] findMaster BUF$larger$flavour]
            if {$master ne "NULL"} {
                $inst swapMaster $master
                puts "eco: $port driver [$inst getName] sized up to [$master getName]"
                return 1
            }
        }
    }
    return 0
}

set upsized 0
foreach pin [slew_violators $slew_bound] {
    if {[string first / $pin] < 0} {
        incr upsized [upsize_driver $block $pin]
    }
}
puts "eco: $upsized output drivers sized up"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The hold margin is twice the swaps' aim. The swaps leave every endpoint
# at hold_aim or above on extracted wires, and the repair should add buffers
# only where the new cells and moves of this path take an endpoint under
# that. On c2, with 10 ps and after the clock moves had taken hold to
# -16.4 ps, it added 379 hold buffers.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin [expr {2 * $hold_aim}]

# Hold buffers can load a net past the slew limit again.
repair_design -slew_margin 10 -cap_margin 10

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells may move, so every other placed cell is locked
# around the legalization. The flow's stages pad each cell by one site before
# they legalize, so that abutting cells leave room for pin access, and the
# ECO does the same. On P10 the padding left the router's first pass as it
# was without it (364 spacing violations on M1 in both).
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Wires to route again
# ----------------------------------------------------------------------------

# Every net on a new, resized or moved cell loses its wires, and the router
# takes them again from incremental guides. Nets that then stop the router
# with DRT-1231 are named by the route step and unrouted on its next attempt.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] $x $y]} {
        lappend changed $inst
    }
}

set reroute $clock_nets
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set reroute [$net getName] $net
        }
    }
}
dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells changed, wires of [dict size $reroute] nets destroyed"
global_route -end_incremental

write_db $::env(RESULTS_DIR)/5_eco_repair.odb
