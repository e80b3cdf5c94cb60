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

# The port driver is left out, because write_timing_model would count it into
# every arc. One corner is loaded, since with several the fast view gets the
# slow clock-to-output.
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
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name ${name}_$corner $views/${name}_$corner.lib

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
