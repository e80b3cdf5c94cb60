# ============================================================================
# view_libraries.tcl  Cell and macro Liberty of one corner
# ============================================================================

# The kit's clock gates carry a condition on their falling clock arc that,
# with the gate held open in shift mode, leaves the registers behind them
# untimed. A copy without that condition is read, as sign-off reads it.
proc read_corner_libraries {corner work} {
    set tags {slow SS fast FF}
    if {![dict exists $tags $corner]} {
        error "unknown corner $corner"
    }
    set tag [dict get $tags $corner]
    set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

    # The platform's releases of each group, as its configuration names them
    set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
    set cells {}
    foreach flavour {LVT SLVT RVT} {
        dict for {group release} $releases {
            set found [glob -nocomplain $folder/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_$release.lib*]
            if {[llength $found] != 1} {
                error "no single $group $flavour library at $tag in $folder"
            }
            lappend cells [lindex $found 0]
        }
    }

    suppress_msg 1212
    file mkdir $work
    foreach path $cells {
        if {[string match *_SEQ_* [file tail $path]]} {
            set source [open $path]
            set text [read $source]
            close $source
            set pattern {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
            if {![regsub -all $pattern $text {\1} text]} {
                error "no clock gate condition found in $path"
            }
            set path $work/[file tail $path]
            set copy [open $path w]
            puts -nonewline $copy $text
            close $copy
        }
        read_liberty $path
    }

    foreach macro {fakeram7_64x256 fakeram_256x128} {
        read_liberty $folder/$macro.lib
    }
}

# The flat netlist and one corner's parasitics. The unannotated drivers are
# counted on connected nets only, since the tree's dummy loads (clkload*)
# have outputs that drive nothing.
proc read_flat_block {netlist spef top} {
    read_verilog $netlist
    link_design $top
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set listed 0
    set headers 0
    set missing 0
    set seen 0
    foreach line [split [string trim $text] "\n"] {
        if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count]} {
            incr listed $count
            incr headers
            continue
        }
        set pin [sta::find_pin [string trim $line]]
        if {$pin eq "NULL" || $pin eq ""} {
            error "cannot read the parasitic annotation report: $line"
        }
        incr seen
        if {[$pin net] ne "NULL"} {
            incr missing
        }
    }
    if {$headers != 2 || $seen != $listed} {
        error "parasitic annotation report lists $seen of $listed drivers under $headers headings"
    }
    return $missing
}
