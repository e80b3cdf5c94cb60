# ============================================================================
# check_view_netlist.tcl  Hand-off netlist and SPEF against sign-off slack
# ============================================================================

# Usage: VIEWS_DIR=DIR CORNER=slow|fast MODE=func|shift SIGNOFF_REPORT=report.json
#        CHECK_WORK=DIR sta -no_splash -exit scripts/check_view_netlist.tcl

package require json

proc fail {item text} {
    puts "FAIL $item: $text"
    exit 1
}

foreach name {VIEWS_DIR CORNER MODE SIGNOFF_REPORT CHECK_WORK FLOW_HOME} {
    if {![info exists ::env($name)]} {
        fail input "$name is not set"
    }
}
set views  $::env(VIEWS_DIR)
set corner $::env(CORNER)
set mode   $::env(MODE)
set design braniewo_cmd

# Sign-off's worst slack of this mode and corner, in ns. Setup is judged at
# the slow corner and hold at the fast one.
set side [dict get {slow max fast min} $corner]
set word [dict get {max setup min hold} $side]
set figure ${word}_slack_${mode}_[dict get {slow SS fast FF} $corner]_ns

# Sign-off and the hand-off SPEF extract the same layout with the same rules
# and via resistances, so their slack can differ only by rounding and by the
# reference pin that each port budget names. 2 ps covers both.
set tolerance_ps 2.0

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set netlist $views/$design.v
set spef    $views/${design}_$corner.spef
set sdc     $views/${design}_${mode}_$corner.sdc
foreach path [list $netlist $spef $sdc $::env(SIGNOFF_REPORT)] {
    if {![file isfile $path]} {
        fail input "$path not found"
    }
}

if {[catch {
    set source [open $::env(SIGNOFF_REPORT)]
    set report [json::json2dict [read $source]]
    close $source
} message]} {
    fail input "cannot read $::env(SIGNOFF_REPORT): $message"
}
set signoff ""
if {[dict exists $report checks slack figures $figure value]} {
    set signoff [dict get $report checks slack figures $figure value]
} elseif {[dict exists $report figures $figure]} {
    set signoff [dict get $report figures $figure]
}
if {![string is double -strict $signoff]} {
    fail input "sign-off report has no figure $figure"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

source [file dirname [info script]]/view_libraries.tcl
if {[catch {
    read_corner_libraries $corner $::env(CHECK_WORK)/liberty_$corner
    set missing [read_flat_block $netlist $spef $design]
    read_sdc $sdc
    set worst [sta::worst_slack_cmd $side]
} message]} {
    fail input "timing did not run: $message"
}
if {$missing > 0} {
    fail parasitics/$corner "$missing drivers without parasitics in $spef"
}
puts "PASS parasitics/$corner: every driver annotated from [file tail $spef]"

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set own_ps     [expr {$worst * 1e12}]
set signoff_ps [expr {$signoff * 1e3}]
set off_ps     [expr {$own_ps - $signoff_ps}]
set text [format "worst %s slack %.1f ps, sign-off %.1f ps, off %.1f ps (tolerance %.1f)" \
    $word $own_ps $signoff_ps $off_ps $tolerance_ps]
if {abs($off_ps) > $tolerance_ps} {
    fail $word/$mode/$corner $text
}
puts "PASS $word/$mode/$corner: $text"
