# ============================================================================
# braniewo_cmd.sdc  Constraints of the slice, functional and shift modes
# ============================================================================

# Sign-off names the mode (func, shift). The flow names none and gets the
# functional clocks with scan_en left free. Units are ps and fF.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode ni {flow func shift}} {
    error "braniewo_cmd.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 1111
}
set reg_period 10000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
    # Functional mode holds scan_en low, so every flop captures D and every
    # clock gate follows its enable.
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode holds scan_en high, so every flop captures SI and every
    # clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical-only, so their arcs carry 10% at both corners.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# ----------------------------------------------------------------------------
# Bitstream input (core_clk)
# ----------------------------------------------------------------------------

set bs_inputs [get_ports {bs_data[*] bs_row bs_last bs_first bs_valid}]
set_input_delay  {*}$core_outside -max 555 $bs_inputs
set_input_delay  {*}$core_outside -min 0   $bs_inputs
set_output_delay {*}$core_outside -max 555 [get_ports bs_ready]
set_output_delay {*}$core_outside -min 0   [get_ports bs_ready]

# ----------------------------------------------------------------------------
# Hyperprior input (core_clk)
# ----------------------------------------------------------------------------

set hp_inputs [get_ports {hp_data[*] hp_row hp_first hp_valid}]
set_input_delay  {*}$core_outside -max 445 $hp_inputs
set_input_delay  {*}$core_outside -min 0   $hp_inputs
set_output_delay {*}$core_outside -max 445 [get_ports hp_ready]
set_output_delay {*}$core_outside -min 0   [get_ports hp_ready]

# ----------------------------------------------------------------------------
# Latent output (core_clk)
# ----------------------------------------------------------------------------

set lat_outputs [get_ports {lat_data[*] lat_first lat_valid}]
set_output_delay {*}$core_outside -max 500 $lat_outputs
set_output_delay {*}$core_outside -min 0   $lat_outputs
set_input_delay  {*}$core_outside -max 500 [get_ports lat_ready]
set_input_delay  {*}$core_outside -min 0   [get_ports lat_ready]

# ----------------------------------------------------------------------------
# Register port (reg_clk)
# ----------------------------------------------------------------------------

set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg_outside -max 4000 $reg_inputs
set_input_delay  {*}$reg_outside -min 0    $reg_inputs
set_output_delay {*}$reg_outside -max 4000 $reg_outputs
set_output_delay {*}$reg_outside -min 0    $reg_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Chains 0 to 14 shift on core_clk, chain 15 on reg_clk.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# Scan ports carry data only while shifting at 10 ns, where the outside
# budget is the specification's 4 ns. The functional and flow modes time
# them at 1.111 ns with an outside budget of 400 ps each, so that every port
# has a budget in every mode, and the flow repairs these paths as sign-off
# times them in the functional mode.
if {$mode eq "shift"} {
    set scan_budget 4000
} else {
    set scan_budget 400
}
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay  {*}$core_outside -min 0            $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0            $core_scan_out
set_input_delay  {*}$reg_outside  -max $scan_budget [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_outside  -min 0            [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside  -max $scan_budget [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside  -min 0            [get_ports {scan_out[15]}]

if {$mode ne "func"} {
    set_input_delay {*}$core_outside -max 4000 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0    [get_ports scan_en]
}

if {$mode eq "flow"} {
    # scan_en changes only while the clocks are stopped between shift and
    # capture. The flow leaves it free so that shift paths get hold repair,
    # and does not time its setup at the functional period.
    set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Each raw reset is asynchronous to every clock and is bounded to one period
# of its own clock. It enters its own three-flop synchronizer, and core_rst_n
# also the register side's two-flop synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $reg_period  -ignore_clock_latency -from [get_ports reg_rst_n]

# The synchronizers take any arrival time of the raw resets, so they have no
# hold requirement.
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# reg_clk and core_clk are asynchronous. The request and acknowledge pass
# two-flop synchronizers and address, data and read data are held stable
# until the handshake has crossed, so each crossing is bounded to one core_clk
# period to keep the skew between its bits below a synchronizer cycle.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The receiving flops of a crossing sample at an unrelated edge, so hold
# between the two clocks has no meaning.
set_false_path -hold -from [get_clocks reg_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
