# ============================================================================
# scan_stitch.tcl  Stitch the scan chains by location
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set dbu         [$block getDbUnitsPerMicron]
set core_chains 15
set row_bin     [expr {round(4 * 0.270 * $dbu)}]
set port_buffer [$db findMaster BUFx4_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Clock nets run straight from the ports and the clock gates before the tree
# is built, so a flop's domain is found by walking up through the gates.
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
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    switch -- $source {
        core_clk { lappend core_flops $inst }
        reg_clk  { lappend reg_flops $inst }
        default  { error "scan_stitch.tcl: [$inst getName] has no clock port behind it ($source)" }
    }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Each chain takes a strip of equal flop count. It runs down the left half of
# the strip and up the right half, row band by row band, so that both ends
# lie at the north edge where the scan ports are.
proc snake {flops row_bin downward} {
    set bands {}
    foreach inst $flops {
        set y [[$inst getBBox] yMin]
        dict lappend bands [expr {$y / $row_bin}] [list [[$inst getBBox] xMin] $inst]
    }
    set order {}
    set keys [lsort -integer [dict keys $bands]]
    if {$downward} {
        set keys [lreverse $keys]
    }
    set leftward 0
    foreach key $keys {
        set band [lsort -integer -index 0 [dict get $bands $key]]
        if {$leftward} {
            set band [lreverse $band]
        }
        foreach entry $band {
            lappend order [lindex $entry 1]
        }
        set leftward [expr {!$leftward}]
    }
    return $order
}

proc by_x {flops} {
    set pairs {}
    foreach inst $flops {
        lappend pairs [list [[$inst getBBox] xMin] $inst]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

proc chain_order {flops row_bin} {
    set sorted [by_x $flops]
    set half [expr {[llength $sorted] / 2}]
    set left  [lrange $sorted 0 [expr {$half - 1}]]
    set right [lrange $sorted $half end]
    return [concat [snake $left $row_bin 1] [snake $right $row_bin 0]]
}

set sorted [by_x $core_flops]
set chains {}
set total [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $total / $core_chains}]
    set last  [expr {($chain + 1) * $total / $core_chains - 1}]
    lappend chains [chain_order [lrange $sorted $first $last] $row_bin]
}
lappend chains [chain_order $reg_flops $row_bin]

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
    foreach inst $flops {
        if {$previous ne ""} {
            set link [[$previous findITerm QN] getNet]
            if {$link eq "NULL"} {
                set link [odb::dbNet_create $block "scan_link_${chain}_[$previous getName]"]
                [$previous findITerm QN] connect $link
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

    puts "scan_stitch: chain $chain has [llength $flops] flops"
}

global_connect
