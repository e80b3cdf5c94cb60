# ============================================================================
# views.tcl  Parasitics, timing model, abstract and netlists of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

set corner $::env(CORNERS)
set views  $::env(VIEWS_DIR)
set name   $::env(DESIGN_NAME)
file mkdir $views

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The ASAP7 extraction rules hold a single process corner, so the slow and
# fast files carry the same resistance and capacitance. The rules give no via
# resistance, which the platform's layer settings add, as in the final report.
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${name}_$corner.spef
read_spef $views/${name}_$corner.spef

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------

# The port driver is left out, because the model's arcs would otherwise count
# the chip's own driver twice. One corner is loaded, since with several the
# fast view gets the slow clock-to-output.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set source [open $::env(BRANIEWO_SDC)]
set text [read $source]
close $source
set view_sdc $::env(OBJECTS_DIR)/views_func_$corner.sdc
set copy [open $view_sdc w]
foreach line [split $text "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $copy $line
    }
}
close $copy
read_sdc $view_sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------

# write_timing_model reads no set_timing_derate, and its clock-to-output
# tables hold the late delay alone. Its file is kept for the pins, arcs and
# load points, and every value is timed again below with the derates on, into
# an early library and a late one.
set raw_model $::env(OBJECTS_DIR)/views_model_$corner.lib
write_timing_model -library_name ${name}_$corner $raw_model

# Tables of the raw model
set source [open $raw_model]
set lines [split [read $source] "\n"]
close $source
set tables {}
set capacitance {}
set number 0
set pin ""
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set related ""
    } elseif {[regexp {^\s*(bus|cell)\s*\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*capacitance : ([-0-9.eE]+);} $line -> value] && $pin ne ""} {
        dict set capacitance $pin $value
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
    } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> kind]} {
        set index {}
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> text]} {
        set index [lmap value [split $text ,] {string trim $value}]
    } elseif {[regexp {^\s*values\(} $line]} {
        if {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
            error "views: $pin has a $type arc, which is not timed here"
        }
        dict set tables $number [list $pin $related $type $kind $index]
    }
    incr number
}

set constrained {}
set checks {}
set outputs {}
set loads {}
dict for {number table} $tables {
    lassign $table pin related type kind index
    if {$type in {setup_rising hold_rising}} {
        dict lappend constrained $pin $related
        dict set checks $pin $related $type 1
    } elseif {$type eq "rising_edge"} {
        dict lappend outputs $pin $related
        lappend loads {*}$index
    }
}
set constrained [dict map {pin clocks} $constrained {lsort -unique $clocks}]
set outputs [dict map {pin clocks} $outputs {lsort -unique $clocks}]
set loads [lsort -real -unique $loads]

# Input checks
# The port delays of the views file count from a register clock pin, and the
# reset ports carry a max delay and no hold. Each port is timed instead from
# zero at its related clock with no port exception, which is the check that
# write_timing_model writes for it. The session keeps these port constraints
# to its end.
set figures {}
set rounds 0
dict for {pin clocks} $constrained {
    set rounds [expr {max($rounds, [llength $clocks])}]
}
set ports [get_ports [dict keys $constrained]]
for {set round 0} {$round < $rounds} {incr round} {
    unset_input_delay $ports
    unset_path_exceptions -from $ports
    set timed {}
    dict for {pin clocks} $constrained {
        set clock [lindex $clocks $round]
        if {$clock ne ""} {
            set_input_delay 0 -clock [get_clocks $clock] [get_ports $pin]
            dict set timed $pin $clock
        }
    }
    dict for {pin clock} $timed {
        foreach {type delay} {setup_rising max hold_rising min} {
            if {![dict exists $checks $pin $clock $type]} {
                continue
            }
            foreach {kind edge} {rise_constraint rise fall_constraint fall} {
                set worst ""
                foreach end [find_timing_paths -${edge}_from [get_ports $pin] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
                    if {[get_name [$end target_clk]] ne $clock} {
                        continue
                    }
                    set arrival [expr {[$end data_arrival_time] * 1e12}]
                    set clock_delay [expr {[$end target_clk_delay] * 1e12}]
                    set margin [expr {[$end margin] * 1e12}]
                    if {$type eq "setup_rising"} {
                        set value [expr {$arrival + $margin - $clock_delay}]
                    } else {
                        set value [expr {$clock_delay + $margin - $arrival}]
                    }
                    if {$worst eq "" || $value > $worst} {
                        set worst $value
                    }
                }
                if {$worst eq ""} {
                    error "views: no $delay path from $pin to $clock"
                }
                foreach side {early late} {
                    dict set figures $side $pin $clock $type $kind $worst
                }
            }
        }
    }
}

# Output arcs at each load
# The parasitics are read again after each load change. Without that the
# annotated port nets kept the delays of an earlier load (lat_data[6] at
# slow read 907.7 ps at 10 fF after a first timing at 1.44 fF, against
# 940.7 ps when timed at 10 fF first).
foreach load $loads {
    set_load -pin_load $load [get_ports [dict keys $outputs]]
    read_spef $views/${name}_$corner.spef
    dict for {pin clocks} $outputs {
        foreach clock $clocks {
            foreach {side delay} {early min late max} {
                foreach {kind edge} {cell_rise rise cell_fall fall} {
                    set ends [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $pin] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
                    if {![llength $ends]} {
                        error "views: no $delay path from $clock to $pin"
                    }
                    set arrival [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
                    dict set figures $side $pin $clock rising_edge $kind $load $arrival
                    set slew [get_property [get_ports $pin] slew_${delay}_$edge]
                    dict set figures $side $pin $clock rising_edge ${edge}_transition $load $slew
                }
            }
        }
    }
}

# Clock tree latency limits
foreach clock [all_clocks] {
    set pin [get_full_name [lindex [get_property $clock sources] 0]]
    sta::redirect_string_begin
    report_clock_latency -clock $clock
    set text [sta::redirect_string_end]
    foreach {edge kind} {rise cell_rise fall cell_fall} {
        if {![regexp "$edge -> $edge\\n.*?\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency" $text -> early late]} {
            error "views: no $edge latency of [get_name $clock] in report_clock_latency"
        }
        foreach side {early late} {
            dict set figures $side $pin "" min_clock_tree_path $kind $early
            dict set figures $side $pin "" max_clock_tree_path $kind $late
        }
    }
}

# Early and late libraries
foreach side {early late} {
    set output [open $views/${name}_${corner}_$side.lib w]
    set written {}
    set number 0
    foreach line $lines {
        if {[dict exists $tables $number]} {
            lassign [dict get $tables $number] pin related type kind index
            if {![dict exists $figures $side $pin $related $type $kind]} {
                error "views: $pin $related $type $kind was not timed"
            }
            set entry [dict get $figures $side $pin $related $type $kind]
            if {$type eq "rising_edge"} {
                set values [lmap load $index {format %.5f [dict get $entry $load]}]
            } else {
                set values [list [format %.5f $entry]]
            }
            regsub {values\(".*"\)} $line "values(\"[join $values ,]\")" line
        } elseif {[dict exists $tables [expr {$number + 1}]] && [regexp {^\s*index_1\(} $line]} {
            # The index becomes the total load, the pin's own capacitance
            # with the external load at which each value was timed, since
            # that is the sum that a reader looks the table up at.
            lassign [dict get $tables [expr {$number + 1}]] pin related type kind index
            set own [dict get $capacitance $pin]
            set total [lmap load $index {format %.5f [expr {$load + $own}]}]
            regsub {index_1\(".*"\)} $line "index_1(\"[join $total {, }]\")" line
        } elseif {[regexp {^library \(} $line]} {
            set line "library (${name}_${corner}_$side) \{"
        }
        lappend written $line
        incr number
    }
    puts -nonewline $output [join $written "\n"]
    close $output
}

# ----------------------------------------------------------------------------
# Abstract and netlists, once
# ----------------------------------------------------------------------------

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$name.lef

    # Fill, decap and tap masters by their LEF class
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
                lappend physical [$master getName]
            }
        }
    }
    if {![llength $physical]} {
        error "views: no fill, decap or tap master found"
    }

    write_verilog -remove_cells $physical $views/$name.v
    write_verilog -include_pwr_gnd $views/${name}_phys.v
}
