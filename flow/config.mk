# ============================================================================
# config.mk  ORFS settings of the slice
# ============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = braniewo_cmd
export DESIGN_NICKNAME = braniewo_cmd

FLOW_DIR = flow

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(FLOW_DIR)/sdc/braniewo_cmd.sdc

REVISION ?= base
ifeq ($(REVISION),cond)
export VERILOG_TOP_PARAMS = COND 1
endif

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# The first flavour, LVT, gives the flops and the clock tree. Synthesis and
# repair may use SLVT and RVT as well.
export ASAP7_USE_VT = LVT SLVT RVT

SRAM_MASTERS = fakeram7_64x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)

# Synthesis maps at the slow corner. The fakeram views are typical-only and
# serve both corners.
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Sign-off bounds the clock-pin slew at the typical corner alone. The
# sessions that check that bound, the hook after global routing and the ECO
# rounds, load the typical corner as a third one (GUARD_CORNERS in the
# Makefile); the other stages time the slow and fast corners.
export TYP_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The stock adder map (FAx1, HAxp5) gives slow multipliers at this period.
# ABC's area script maps the carry chains for delay: on the unplaced netlist
# it met 1,111 ps where the speed script missed by 125 ps, for
# 2.6% more cell area.
export ADDER_MAP_FILE         =
export ABC_AREA               = 1
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_HIERARCHICAL     = 0

# Small register arrays and the slot program (largest 64 x 97) stay in flops.
export SYNTH_MEMORY_MAX_BITS  = 8192

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The outline is fixed at RTL freeze for 52% utilization (cells, taps and
# macros over the core) on the scanned and repaired database after the clock
# tree, 1.6 : 1 wide. Areas are those of run P6t, the clock tree trial of the
# frozen RTL on the first outline:
#   macros     6 x 16.720 x 84.0 + 8 x 33.250 x 46.8       = 20,875.7 um2
#   cells      placed, scanned, tree and repair buffers    = 22,207.3 um2
#   taps       363.6 um2 on 87,867 um2, scaled to the core =    345.6 um2
#   core       (20,875.7 + 22,207.3 + 345.6) / 0.52        = 83,516   um2
#   height     sqrt(83,516 / 1.6) = 228.5 -> 844 rows of 0.270 = 227.880 um
#   width      83,516 / 227.88 = 366.5 -> 6,787 sites of 0.054 = 366.498 um
#   die        370.818 x 232.200                           = 86,104   um2
# The row count is 4 modulo 8, which puts the M4 pins of the flipped north
# macros on the M4 tracks. The core sits 2.16 um (eight rows) inside the die.
export CORE_AREA = 2.160 2.160 368.658 230.040
export DIE_AREA  = 0 0 370.818 232.200

export FOOTPRINT_TCL       = $(FLOW_DIR)/hooks/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Standard cells fill about 35% of the free core (22,207 um2 of 62,600 um2
# after the tree in P6t). At 0.60 the logic packed into one blob, and the
# router's first pass left 57,803 violations in P7, most of them in pin
# access between abutting cells. One site of padding on each side and a
# lower target spread the cells towards the skew-buffer and weight pairs.
export PLACE_DENSITY                      = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN     = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/hooks/global_place_post.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/hooks/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/hooks/supplies.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing repair waits until the hook has moved the macro clock pins and read
# the constraints again, since port budgets follow the built tree.
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/hooks/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/hooks/cts_post.tcl
export BRANIEWO_SDC           = $(SDC_FILE)

# Chains are stitched on the built tree, leaf by leaf, ahead of the repair.
export SCAN_STITCH_TCL        = $(FLOW_DIR)/scan_stitch.tcl

# Port registers move towards the mean clock arrival, after the tree and in
# the ECO.
export PORT_CLOCKS_TCL        = $(FLOW_DIR)/port_clocks.tcl

# ----------------------------------------------------------------------------
# Timing repair and routing
# ----------------------------------------------------------------------------

# P6 closed setup at +0.36 ps after global routing, and sign-off read
# -14.9 ps on the routed P7 database, so the tree and global-route repairs
# keep 20 ps of setup margin. Slew and capacitance are repaired 20% and 10%
# inside the library limits (320 ps at SS, the sign-off bar), because 186
# pins of long nets around the macros were over the bar in P7.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 10
export SLEW_MARGIN        = 20
export CAP_MARGIN         = 10
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/hooks/global_route_pre.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/hooks/final_pre.tcl
