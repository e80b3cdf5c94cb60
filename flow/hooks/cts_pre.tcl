# ============================================================================
# cts_pre.tcl  Clock wire model and macro clock pins before the tree
# ============================================================================

# The clock tree is routed on M5 and above, so its wires are estimated with
# M5's resistance in place of the platform's mixed figure.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would clock the macros from a separate, early tree, which
# costs hold buffers on every macro input. The pins leave the clock net here
# and join the register tree after it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "cts_pre.tcl: [$inst getName] has no clock"
    }
    lappend ::macro_clock_pins [list $pin [$net getName]]
    $pin disconnect
}
puts "cts_pre: [llength $::macro_clock_pins] macro clock pins taken off the tree"
