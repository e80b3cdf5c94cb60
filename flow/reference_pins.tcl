# ============================================================================
# reference_pins.tcl  Port budget reference pins in written constraints
# ============================================================================

# {clock {pin 1}}: the reference pins that the input and output delays of a
# written SDC name, clock by clock
proc reference_pins {text} {
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
            dict set pins $clock $pin 1
        }
    }
    return $pins
}

# The text with each clock's reference pins replaced by the single pin that
# the written SDC in source_path names for that clock
proc take_reference_pins {text source_path caller} {
    set source [open $source_path]
    set wanted [reference_pins [read $source]]
    close $source
    set map {}
    dict for {clock pins} [reference_pins $text] {
        if {![dict exists $wanted $clock] || [dict size [dict get $wanted $clock]] != 1} {
            error "$caller: $source_path names no single reference pin of $clock"
        }
        set pin [lindex [dict keys [dict get $wanted $clock]] 0]
        foreach old [dict keys $pins] {
            lappend map "-reference_pin \[get_pins {$old}\]" "-reference_pin \[get_pins {$pin}\]"
            puts "$caller: $clock budgets from $pin (was $old)"
        }
    }
    return [string map $map $text]
}
