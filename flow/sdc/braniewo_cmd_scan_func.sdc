# ============================================================================
# braniewo_cmd_scan_func.sdc  Scan port budgets in functional mode
# ============================================================================

# Read after braniewo_cmd.sdc in the functional mode only. The scan ports
# carry no data there, since scan_en is held low, but each still gets an
# outside budget of 400 ps, as the shift mode gets its own. The flow reads
# braniewo_cmd.sdc alone, so the routed database does not depend on this file.
if {$mode ne "func"} {
    error "braniewo_cmd_scan_func.sdc: read in mode $mode"
}

set scan_func_budget 400
set_input_delay  {*}$core_outside -max $scan_func_budget $core_scan_in
set_output_delay {*}$core_outside -max $scan_func_budget $core_scan_out
set_input_delay  {*}$reg_outside  -max $scan_func_budget [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside  -max $scan_func_budget [get_ports {scan_out[15]}]
