# ============================================================================
# scan_swap.tcl  Replace plain flops by scan flops before placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_swap.tcl: port scan_en drives no net"
}

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------

# Synchronizer stages stay off the chains. They are found by the register
# names of sync_2ff (meta, q) and reset_sync (stage[0] to stage[2]).
set flops {}
set registers {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_} [[$inst getMaster] getName]]} {
        lappend flops $inst
        regsub {\$.*$} [string map {\\ {}} [$inst getName]] {} register
        dict set registers $register $inst
    }
}

set keep {}
dict for {register inst} $registers {
    if {[regexp {^(.*)\.meta$} $register -> prefix] && [dict exists $registers $prefix.q]} {
        lappend keep $inst [dict get $registers $prefix.q]
    }
    if {[regexp {^(.*)\.stage\[0\]$} $register -> prefix]
        && [dict exists $registers "$prefix.stage\[1\]"]
        && [dict exists $registers "$prefix.stage\[2\]"]} {
        lappend keep $inst [dict get $registers "$prefix.stage\[1\]"] [dict get $registers "$prefix.stage\[2\]"]
    }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQNx1..x3 become SDFHx1..x3 of the same flavour. Both store the inverse
# of the selected input and drive it on QN, so D, CLK and QN keep their nets.
# SE joins scan_en; SI stays open until the chains are stitched.
set swapped 0
foreach inst $flops {
    if {$inst in $keep} {
        continue
    }
    set master_name [[$inst getMaster] getName]
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> strength flavour
    set scan_master [$db findMaster SDFHx${strength}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap.tcl: no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

puts "scan_swap: $swapped flops swapped, [llength $keep] synchronizer stages kept"
