# ============================================================================
# braniewo_cmd.toml  Sign-off configuration of the slice
# ============================================================================

include = "signoff/braniewo_cmd.limits.toml"
name    = "braniewo_cmd-$revision"
design  = "design.json"
patience = 4

[vars]
revision = "base"
work     = "build/base"
variant  = "eco"

[files]
synth = "$work/results/asap7/braniewo_cmd/base/1_2_yosys.v"
odb   = "$work/results/asap7/braniewo_cmd/$variant/6_final.odb"
gds   = "$work/results/asap7/braniewo_cmd/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/sdc/braniewo_cmd.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/sdc/braniewo_cmd.sdc"]
vars = { MODE = "shift" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en low"

# Functional mode holds scan_en low, so the scan ports carry no data there.
# They still get an outside budget. The shift mode's is the specification's.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_out", "u_regs.core_ack", "u_regs.core_engaged"]
reason = "four-phase request and acknowledge of the register port, each through sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.we_in", "u_regs.addr_in", "u_regs.wdata_in", "u_regs.core_rdata"]
reason = "held through the handshake and loaded only on an edge enabled by the synchronized request or acknowledge"

# The raw core reset also enters the register side as a level. This entry
# must stand ahead of the reset scheme, which would otherwise take it.
[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
to     = ["u_regs.u_core_rst_reg_sync.*"]
reason = "the register side samples the raw core reset through sync_2ff, to withdraw a pending request and issue it again after the reset"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
stages = 3
reason = "each raw reset enters its own three-flop reset_sync, and otherwise only the synchronizer listed above"
