# ============================================================================
# check_view_liberty.tcl  Liberty timing model against flat port timing
# ============================================================================

# Usage: VIEWS_DIR=DIR CORNER=slow|fast SIDE=flat|model CHECK_WORK=DIR
#        sta -no_splash -exit scripts/check_view_liberty.tcl
#
# The flat session writes its port figures to CHECK_WORK, and the model
# session, run after it, compares its own with them.

proc fail {item text} {
    puts "FAIL $item: $text"
    exit 1
}

foreach name {VIEWS_DIR CORNER SIDE CHECK_WORK FLOW_HOME} {
    if {![info exists ::env($name)]} {
        fail input "$name is not set"
    }
}
set views  $::env(VIEWS_DIR)
set corner $::env(CORNER)
set side   $::env(SIDE)
set work   $::env(CHECK_WORK)
set design braniewo_cmd
set figures $work/liberty_flat_$corner.tsv

# The model's checks are scalars and its output arcs interpolate one load
# axis, so a model that carries the block's timing repeats the flat figures
# to within rounding. 3 ps is well under the 8 ps hold uncertainty,
# so a model inside it cannot hide a hold miss at the top.
set tolerance_ps 3.0

set netlist $views/$design.v
set spef    $views/${design}_$corner.spef
set early   $views/${design}_${corner}_early.lib
set late    $views/${design}_${corner}_late.lib
set sdc     $views/${design}_func_$corner.sdc
set inputs [list $netlist $sdc]
if {$side eq "flat"} {
    lappend inputs $spef
    file delete $figures
} elseif {$side eq "model"} {
    lappend inputs $early $late $figures
} else {
    fail input "SIDE must be flat or model"
}
foreach path $inputs {
    if {![file isfile $path]} {
        fail input "$path not found"
    }
}
if {$side eq "model" && [file mtime $figures] < [file mtime $netlist]} {
    fail input "$figures is older than $netlist"
}
file mkdir $work

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source [file dirname [info script]]/view_libraries.tcl

# One instance of the model, with the block's own port list
proc write_wrapper {netlist path top} {
    set source [open $netlist]
    set declarations {}
    set started 0
    while {[gets $source line] >= 0} {
        if {[regexp "^module $top\\M" $line]} {
            set started 1
        } elseif {$started && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> way range port]} {
            lappend declarations [list $way [string trim $range] $port]
        } elseif {$started && [regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
            break
        }
    }
    close $source
    if {![llength $declarations]} {
        error "no port declarations of $top in $netlist"
    }
    set names [lmap entry $declarations {lindex $entry 2}]
    set wrapper [open $path w]
    puts $wrapper "module ${top}_wrapper ([join $names {, }]);"
    foreach entry $declarations {
        lassign $entry way range port
        puts $wrapper "  $way $range $port;"
    }
    puts $wrapper "  $top u_block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    return [llength $declarations]
}

if {[catch {
    if {$side eq "flat"} {
        read_corner_libraries $corner $work/liberty_$corner
        set missing [read_flat_block $netlist $spef $design]
        if {$missing > 0} {
            error "$missing drivers without parasitics in $spef"
        }
    } else {
        read_liberty -min $early
        read_liberty -max $late
        set wrapper $work/wrapper_$corner.v
        write_wrapper $netlist $wrapper $design
        read_verilog $wrapper
        link_design ${design}_wrapper
    }
} message]} {
    fail input "design did not load: $message"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Clocks, loads, case analysis and the exceptions that name only ports and
# clocks are read on both sides. Derates and lines that name inner pins or
# the macros' cells are read on the flat side only, so that the model's own
# figures meet the block's sign-off timing. The port budgets are replaced by
# zero delays on the same clock, so that a slack on each side is the arc
# itself against the clock edge.
set port_clocks {}
set source [open $sdc]
set number 0
while {[gets $source line] >= 0} {
    incr number
    while {[string index $line end] eq "\\" && [gets $source more] >= 0} {
        set line "[string range $line 0 end-1] [string trim $more]"
    }
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set command [lindex [split $line] 0]
    set inner [regexp {get_pins|get_cells|get_nets|get_lib_cells} $line]
    switch -- $command {
        create_clock - set_clock_uncertainty - set_load - set_propagated_clock -
        set_case_analysis - set_max_delay - set_min_delay - set_false_path -
        set_multicycle_path - set_clock_groups - set_clock_latency -
        set_timing_derate - set_disable_timing - set_max_transition -
        set_max_capacitance - set_max_fanout {
            if {$side eq "flat" || (!$inner && $command ne "set_timing_derate")} {
                if {[catch {eval $line} message]} {
                    fail input "$sdc line $number: $message"
                }
            }
        }
        set_input_delay - set_output_delay {
            if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $line -> clock] ||
                ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> ports]} {
                fail input "$sdc line $number: cannot read $line"
            }
            foreach port $ports {
                dict set port_clocks $port [list $command $clock]
            }
        }
        set_driving_cell - set_input_transition - current_design - set_units -
        set_operating_conditions - set_wire_load_mode {
        }
        default {
            fail input "$sdc line $number: unknown command $command"
        }
    }
}
close $source
if {![dict size $port_clocks]} {
    fail input "$sdc sets no port delay"
}

dict for {port entry} $port_clocks {
    lassign $entry command clock
    $command 0 -clock [get_clocks $clock] [get_ports $port]
}

# ----------------------------------------------------------------------------
# Port figures
# ----------------------------------------------------------------------------

# Worst slack of the paths from or to one port and edge, in ps
proc port_slack {direction edge delay port} {
    set option [expr {$direction eq "from" ? "-${edge}_from" : "-${edge}_to"}]
    set ends [find_timing_paths $option [get_ports $port] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1]
    set worst ""
    foreach end $ends {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set own {}
dict for {port entry} $port_clocks {
    lassign $entry command clock
    if {$command eq "set_input_delay"} {
        set checks {setup from max hold from min}
    } else {
        set checks {output_late to max output_early to min}
    }
    foreach {kind direction delay} $checks {
        foreach edge {rise fall} {
            set slack [port_slack $direction $edge $delay $port]
            if {$slack ne ""} {
                dict set own $kind/$port/$edge $slack
            }
        }
    }
}

if {$side eq "flat"} {
    set output [open $figures.part w]
    dict for {item slack} $own {
        puts $output "$item\t$slack"
    }
    close $output
    file rename -force $figures.part $figures
    puts "PASS flat/$corner: [dict size $own] port arcs timed, written to $figures"
    exit 0
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set flat {}
set source [open $figures]
while {[gets $source line] >= 0} {
    if {[llength [split $line \t]] != 2 || ![string is double -strict [lindex [split $line \t] 1]]} {
        fail input "$figures: cannot read $line"
    }
    dict set flat {*}[split $line \t]
}
close $source
if {![dict size $flat]} {
    fail input "$figures holds no port arc"
}

set failures 0
set worst_off 0.0
set worst_item none
foreach item [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $own]]]] {
    if {![dict exists $own $item]} {
        puts [format "FAIL %s: flat slack %.1f ps, no arc in the model" $item [dict get $flat $item]]
        incr failures
        continue
    }
    if {![dict exists $flat $item]} {
        puts [format "FAIL %s: model slack %.1f ps, no flat path" $item [dict get $own $item]]
        incr failures
        continue
    }
    set off [expr {[dict get $own $item] - [dict get $flat $item]}]
    if {abs($off) > abs($worst_off) || $worst_item eq "none"} {
        set worst_off $off
        set worst_item $item
    }
    set verdict [expr {abs($off) > $tolerance_ps ? "FAIL" : "PASS"}]
    if {$verdict eq "FAIL"} {
        incr failures
    }
    puts [format "%s %s: flat slack %.1f ps, model %.1f ps, off %.1f ps" \
        $verdict $item [dict get $flat $item] [dict get $own $item] $off]
}

set summary [format "%d port arcs at %s, worst deviation %.1f ps at %s (tolerance %.1f)" \
    [llength [lsort -unique [concat [dict keys $flat] [dict keys $own]]]] $corner $worst_off $worst_item $tolerance_ps]
if {$failures} {
    puts "FAIL liberty/$corner: $failures mismatches, $summary"
    exit 1
}
puts "PASS liberty/$corner: $summary"
