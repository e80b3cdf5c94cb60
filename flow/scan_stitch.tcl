# ============================================================================
# scan_stitch.tcl  Stitch the scan chains by clock leaf and location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set core_chains 15
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Clock domain and leaf of each scan flop
# ----------------------------------------------------------------------------

# The chains are stitched on the built tree. Flops that share a leaf net
# follow each other, because a link between two leaves carries their skew
# and would need hold buffers.
proc clock_source {net} {
    if {[dict exists $::clock_sources $net]} {
        return [dict get $::clock_sources $net]
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            foreach pin {CLK A} {
                set input [$inst findITerm $pin]
                if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                    set source [clock_source [$input getNet]]
                    break
                }
            }
        }
    }
    dict set ::clock_sources $net $source
    return $source
}

set ::clock_sources {}
set leaves {core_clk {} reg_clk {}}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set source [clock_source $leaf]
    if {$source ni {core_clk reg_clk}} {
        error "scan_stitch.tcl: [$inst getName] has no clock port behind it ($source)"
    }
    dict update leaves $source domain {
        dict lappend domain $leaf $inst
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf groups with their flop count and centroid, sorted by x.
proc leaf_groups {domain} {
    set groups {}
    dict for {leaf flops} $domain {
        set x 0
        set y 0
        foreach inst $flops {
            lassign [center $inst] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set count [llength $flops]
        lappend groups [list [expr {$x / $count}] [expr {$y / $count}] $flops]
    }
    return [lsort -integer -index 0 $groups]
}

# Flops of one leaf, nearest first from the given point.
proc leaf_order {flops x y} {
    set order {}
    while {[llength $flops] > 0} {
        set best 0
        set best_distance -1
        for {set i 0} {$i < [llength $flops]} {incr i} {
            lassign [center [lindex $flops $i]] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set inst [lindex $flops $best]
        lappend order $inst
        set flops [lreplace $flops $best $best]
        lassign [center $inst] x y
    }
    return $order
}

# A chain runs down the west half of its strip and up the east half, so that
# both ends lie at the north edge where the scan ports are.
proc chain_order {groups} {
    set half [expr {[llength $groups] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $groups 0 [expr {$half - 1}]]]
    set up   [lsort -integer -index 1 [lrange $groups $half end]]
    set order {}
    set x 0
    set y 0
    foreach group [concat $down $up] {
        if {[llength $order] == 0} {
            lassign $group x y
        }
        foreach inst [leaf_order [lindex $group 2] $x $y] {
            lappend order $inst
            lassign [center $inst] x y
        }
    }
    return $order
}

# Core strips of equal flop count, cut at leaf boundaries.
set groups [leaf_groups [dict get $leaves core_clk]]
set total 0
foreach group $groups {
    incr total [llength [lindex $group 2]]
}
set chains {}
set strip {}
set filled 0
foreach group $groups {
    lappend strip $group
    incr filled [llength [lindex $group 2]]
    if {$filled >= ([llength $chains] + 1) * $total / $core_chains && [llength $chains] < $core_chains - 1} {
        lappend chains [chain_order $strip]
        set strip {}
    }
}
lappend chains [chain_order $strip]
lappend chains [chain_order [leaf_groups [dict get $leaves reg_clk]]]

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# SDFH drives only QN, so each link inverts. The scan ports get a buffer of
# their own, because port buffering passed over them while they were unused.
proc port_buffer_at {block name master bterm} {
    set inst [odb::dbInst_create $block $master $name]
    set box [$bterm getBBox]
    set inset [expr {4 * [$block getDbUnitsPerMicron]}]
    $inst setLocation [$box xMin] [expr {[$box yMin] - $inset}]
    $inst setPlacementStatus PLACED
    return $inst
}

for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [lindex $chains $chain]

    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set in_net  [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $in_net
    }
    set in_buffer [port_buffer_at $block "scan_in_buffer_$chain" $port_buffer $in_port]
    [$in_buffer findITerm A] connect $in_net
    set link [odb::dbNet_create $block "scan_link_${chain}_0"]
    [$in_buffer findITerm Y] connect $link

    set previous ""
    set crossings 0
    foreach inst $flops {
        if {$previous ne ""} {
            set link [[$previous findITerm QN] getNet]
            if {$link eq "NULL"} {
                set link [odb::dbNet_create $block "scan_link_${chain}_[$previous getName]"]
                [$previous findITerm QN] connect $link
            }
            if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
                incr crossings
            }
        }
        [$inst findITerm SI] connect $link
        set previous $inst
    }

    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net  [$out_port getNet]
    foreach iterm [$out_net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            error "scan_stitch.tcl: scan_out\[$chain\] is driven by [$tie getName]"
        }
        odb::dbInst_destroy $tie
    }
    set out_buffer [port_buffer_at $block "scan_out_buffer_$chain" $port_buffer $out_port]
    set tail [[$previous findITerm QN] getNet]
    if {$tail eq "NULL"} {
        set tail [odb::dbNet_create $block "scan_tail_$chain"]
        [$previous findITerm QN] connect $tail
    }
    [$out_buffer findITerm A] connect $tail
    [$out_buffer findITerm Y] connect $out_net

    puts "scan_stitch: chain $chain has [llength $flops] flops and $crossings links between clock leaves"
}

global_connect
