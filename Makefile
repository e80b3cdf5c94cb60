# ============================================================================
# Makefile  Model, bench, flow and sign-off targets of the slice
# ============================================================================

SHELL := /bin/bash

DESIGN    = braniewo_cmd
REVISION ?= base
WORK_HOME ?= build/$(REVISION)
NUM_CORES ?= 12
SIGNOFF   = signoff/$(DESIGN)$(if $(filter cond,$(REVISION)),_cond).toml
PICTURE  ?= runs/placement.png

RESULTS   = $(WORK_HOME)/results/asap7/$(DESIGN)/base
GPL_DB    = $(RESULTS)/3_3_place_gp.odb
PLACED_DB ?= $(RESULTS)/3_place.odb

# The platform overwrites DONT_USE_CELLS from the design configuration, so the
# list is given on the command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The hook after global route is named here rather than in flow/config.mk,
# which every stage from synthesis reads: a change there redoes them all.
POST_GLOBAL_ROUTE_TCL = flow/hooks/global_route_post.tcl

# Inputs keep their recorded dates while their content is unchanged, so that
# a stage is redone only when what it reads has changed.
FLOW_INPUTS = design.json scripts/port_registers.py $(wildcard rtl/*.sv flow/*.mk flow/*.tcl flow/*.py flow/hooks/*.tcl flow/sdc/*.sdc)

# ORFS knows the results each stage reads, but not the project's scripts that
# a stage sources, so a result older than one of these is removed before ORFS
# runs, and its stage and every later one are redone. The configuration and
# the constraints reach every stage from synthesis on.
LOGS = $(WORK_HOME)/logs/asap7/$(DESIGN)/base
STAGE_INPUTS = \
	$(RESULTS)/1_1_yosys_canonicalize.rtlil=flow/config.mk,flow/sdc/braniewo_cmd.sdc \
	$(RESULTS)/2_1_floorplan.odb=flow/floorplan.py,flow/hooks/floorplan.tcl,flow/scan_swap.tcl \
	$(RESULTS)/3_3_place_gp.odb=flow/hooks/global_place_post.tcl,flow/port_placement.py,scripts/port_registers.py \
	$(RESULTS)/3_4_place_resized.odb=flow/hooks/supplies.tcl \
	$(RESULTS)/4_1_cts.odb=flow/hooks/cts_pre.tcl,flow/hooks/cts_post.tcl,flow/scan_stitch.tcl,flow/port_clocks.tcl \
	$(RESULTS)/5_1_grt.odb=flow/hooks/global_route_pre.tcl,flow/hooks/global_route_post.tcl \
	$(LOGS)/6_report.log=flow/hooks/final_pre.tcl

ORFS = python3 scripts/keep_dates.py $(WORK_HOME)/input_dates.json $(FLOW_INPUTS) && \
	python3 scripts/stale_stages.py $(STAGE_INPUTS) && \
	$(ORFS_ENV) $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=base \
	REVISION=$(REVISION) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	POST_GLOBAL_ROUTE_TCL=$(POST_GLOBAL_ROUTE_TCL)

.PHONY: all model bench signoff ci
.PHONY: synth floorplan gpl place cts grt route finish eco eco2 views clean-flow
.PHONY: early check utilization vt-share picture place-repair own-checks equivalence compare

all: place

# ----------------------------------------------------------------------------
# Model and bench
# ----------------------------------------------------------------------------

model:
	python3 -m pytest -q model/tests

bench:
	signoff run $(SIGNOFF) -D revision=$(REVISION) -D work=$(WORK_HOME) --only lock,design,bench --out build/signoff/bench

# ----------------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

gpl:
	$(ORFS) $(GPL_DB)

place:
	$(ORFS) place

place-repair:
	$(ORFS) place_repair_timing

cts:
	$(ORFS) cts

# Sign-off bounds the clock-pin slew at the typical corner, so the sessions
# whose guards read that slew load it as a third corner (flow/config.mk):
# the global route, whose hook moves port registers between tree nets, and
# the ECO rounds. The tree is built first with the flow's two corners, so
# that no earlier stage reads the third.
GUARD_CORNERS = slow fast typ

grt:
	$(ORFS) cts
	$(ORFS) CORNERS="$(GUARD_CORNERS)" $(RESULTS)/5_1_grt.odb

# The detailed router runs with jemalloc. With the C library's allocator its
# resident memory only grew, and run P6 was stopped by the kernel at 49 GB.
JEMALLOC = /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

# The setting is private to the target, so that no prerequisite inherits it.
route: private ORFS_ENV = LD_PRELOAD=$(JEMALLOC)

route: grt
	@test -f $(JEMALLOC) || { echo "route: $(JEMALLOC) not found (Debian package libjemalloc2)"; exit 1; }
	$(ORFS) route

finish: route
	$(ORFS) finish

# ECO on the routed database, as a variant of its own. When the repair has
# destroyed wires, the whole design is routed again from the repair's guides
# (flow/eco_route.tcl), since the incremental route stopped with DRT-1231 in
# every attempt on this design (P10e, r1e and both ECOs of c2). ECO_ROUTE=incremental tries the
# incremental route first and routes the whole design after a DRT-1231 stop.
ECO_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN)/eco
ECO_LOGS    = $(WORK_HOME)/logs/asap7/$(DESIGN)/eco
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco

# Each round first takes the port budgets' reference pin that sign-off names
# at the fast corner (flow/eco_sdc.tcl), then repairs.
ECO_SCRIPTS = flow/eco_sdc.tcl flow/reference_pins.tcl flow/eco_repair.tcl flow/port_clocks.tcl

# The routed database and its constraints, copied into an ECO variant
define routed_copy
mkdir -p $(2)
cp $(1)/6_1_fill.odb $(2)/6_0_routed.odb
cp $(1)/6_1_fill.sdc $(2)/6_0_routed.sdc
cp $(1)/5_route.sdc $(2)/5_route.sdc
endef

eco: finish
	$(MAKE) $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/5_eco_repair.odb: $(RESULTS)/6_final.odb $(ECO_SCRIPTS)
	@test -f $(JEMALLOC) || { echo "eco: $(JEMALLOC) not found (Debian package libjemalloc2)"; exit 1; }
	$(call routed_copy,$(RESULTS),$(ECO_RESULTS))
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_sdc.tcl CORNERS=fast RUN_LOG_NAME_STEM=5_eco_sdc ECO_SPEF=$(abspath $(RESULTS)/6_final.spef)
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_repair.tcl CORNERS="$(GUARD_CORNERS)" RUN_LOG_NAME_STEM=5_eco_repair ECO_SPEF=$(abspath $(RESULTS)/6_final.spef)

# Only the router runs with jemalloc. The repair, a prerequisite, inherited it
# before the setting was made private, and on C1 it stopped with signal 11
# inside jemalloc's free, called from OpenSTA's filter parser.
$(ECO_RESULTS)/6_1_fill.odb: private ORFS_ENV = LD_PRELOAD=$(JEMALLOC)
ECO_ROUTE ?= all
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/5_eco_repair.odb flow/eco_route.tcl
	if [ "$(ECO_ROUTE)" = incremental ]; then \
	  $(ECO_ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route_1 && exit 0; \
	  grep -q 'ERROR DRT-1231' $(ECO_LOGS)/5_eco_route_1.log || exit 1; \
	elif [ "$(ECO_ROUTE)" != all ]; then \
	  echo "eco: ECO_ROUTE must be all or incremental, not $(ECO_ROUTE)"; exit 1; \
	fi; \
	$(ECO_ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route_all ECO_ROUTE_ALL=1

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-6_final.sdc do-gds

# A second round of the repair on the first round's routed database, in the
# variant eco2. A route of the whole design moves every wire, so the first
# round can end with small misses that its repair did not see (c6e: hold
# -3.38 ps on 11 endpoints in its final report). The second round reads the
# first round's extraction, and its swaps keep every wire. Where it still
# changes cells, the whole design is routed again as in the first round.
ECO2_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN)/eco2
ECO2_ORFS    = $(ORFS) FLOW_VARIANT=eco2

eco2: eco
	$(MAKE) $(ECO2_RESULTS)/6_final.gds

$(ECO2_RESULTS)/5_eco_repair.odb: $(ECO_RESULTS)/6_final.odb $(ECO_SCRIPTS)
	$(call routed_copy,$(ECO_RESULTS),$(ECO2_RESULTS))
	$(ECO2_ORFS) run RUN_SCRIPT=flow/eco_sdc.tcl CORNERS=fast RUN_LOG_NAME_STEM=5_eco_sdc ECO_SPEF=$(abspath $(ECO_RESULTS)/6_final.spef)
	$(ECO2_ORFS) run RUN_SCRIPT=flow/eco_repair.tcl CORNERS="$(GUARD_CORNERS)" RUN_LOG_NAME_STEM=5_eco_repair ECO_SPEF=$(abspath $(ECO_RESULTS)/6_final.spef)

$(ECO2_RESULTS)/6_1_fill.odb: private ORFS_ENV = LD_PRELOAD=$(JEMALLOC)
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/5_eco_repair.odb flow/eco_route.tcl
	$(ECO2_ORFS) run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=5_eco_route_all ECO_ROUTE_ALL=1

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ECO2_ORFS) do-6_report do-6_final.sdc do-gds

# The database that is delivered and signed off
FINAL_VARIANT = eco2
FINAL_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN)/$(FINAL_VARIANT)
FINAL_ORFS    = $(ORFS) FLOW_VARIANT=$(FINAL_VARIANT)

# Hand-off views of the revision, gathered in $(VIEWS_DIR) under fixed names.
# Each corner and each mode is written in an OpenROAD session of its own.
views: eco2
	$(VIEWS_ORFS) RUN_SCRIPT=flow/views.tcl CORNERS=slow RUN_LOG_NAME_STEM=views_slow
	$(VIEWS_ORFS) RUN_SCRIPT=flow/views.tcl CORNERS=fast RUN_LOG_NAME_STEM=views_fast
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(VIEWS_ORFS) RUN_SCRIPT=flow/views_sdc.tcl CORNERS=$$corner VIEWS_MODE=$$mode RUN_LOG_NAME_STEM=views_$${mode}_$$corner || exit 1; \
	  done; \
	done
	cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_DIR)/$(DESIGN).gds

VIEWS_DIR  = $(abspath $(WORK_HOME))/views
VIEWS_ORFS = $(FINAL_ORFS) run VIEWS_DIR=$(VIEWS_DIR)

# The views against the final database, flat timing and the sign-off report.
# Every check runs, so that one run gives every miss.
VIEWS_CHECK    = $(abspath $(WORK_HOME))/views_check
VIEWS_STA      = VIEWS_DIR=$(VIEWS_DIR) CHECK_WORK=$(VIEWS_CHECK) sta -no_splash -exit -threads $(NUM_CORES)
SIGNOFF_REPORT = build/signoff/$(DESIGN)-$(REVISION)/report.json

.PHONY: views-check

views-check:
	status=0; \
	openroad -python -no_splash -exit scripts/check_view_lef.py $(VIEWS_DIR)/$(DESIGN).lef $(FINAL_DB) || status=1; \
	for corner in slow fast; do \
	  CORNER=$$corner SIDE=flat $(VIEWS_STA) scripts/check_view_liberty.tcl || status=1; \
	  CORNER=$$corner SIDE=model $(VIEWS_STA) scripts/check_view_liberty.tcl || status=1; \
	done; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    CORNER=$$corner MODE=$$mode SIGNOFF_REPORT=$(SIGNOFF_REPORT) $(VIEWS_STA) scripts/check_view_netlist.tcl || status=1; \
	  done; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(WORK_HOME)

# One stage again, as in 'make do-4_1_cts', to restart from a saved database.
do-%:
	$(ORFS) do-$*

# ----------------------------------------------------------------------------
# Base unchanged by the final drop
# ----------------------------------------------------------------------------

# The frozen base is this tree with the RTL of the last repair after the
# freeze. Both are synthesized by the same flow, and the netlists are proved
# equivalent with their flops, clock gates and macros cut.
FROZEN_RTL = af4b4ec
FROZEN_SRC = build/frozen/src

equivalence:
	rm -rf $(FROZEN_SRC) && mkdir -p $(FROZEN_SRC)
	git archive HEAD | tar -x -C $(FROZEN_SRC)
	rm -rf $(FROZEN_SRC)/rtl && git archive $(FROZEN_RTL) rtl design.json | tar -x -C $(FROZEN_SRC)
	$(MAKE) -C $(FROZEN_SRC) synth WORK_HOME=$(abspath build/frozen/work) NUM_CORES=$(NUM_CORES)
	$(MAKE) synth WORK_HOME=build/base0 NUM_CORES=$(NUM_CORES)
	python3 scripts/cond_equivalence.py build/frozen/work/results/asap7/$(DESIGN)/base/1_2_yosys.v \
	    build/base0/results/asap7/$(DESIGN)/base/1_2_yosys.v --work build/frozen/equivalence

# ----------------------------------------------------------------------------
# Outline, pins and macros of the two revisions
# ----------------------------------------------------------------------------

BASE_WORK      ?= build/base
COND_WORK      ?= build/cond
COMPARE_REPORT ?= build/compare_floorplans.txt

compare:
	{ echo "Written by make compare with scripts/compare_floorplans.py"; \
	  echo "base: $(BASE_WORK)/results/asap7/$(DESIGN)/base/3_place.odb"; \
	  echo "cond: $(COND_WORK)/results/asap7/$(DESIGN)/base/3_place.odb"; \
	  openroad -python -no_splash -exit scripts/compare_floorplans.py \
	    $(BASE_WORK)/results/asap7/$(DESIGN)/base/3_place.odb \
	    $(COND_WORK)/results/asap7/$(DESIGN)/base/3_place.odb 2>&1 | grep -v ORD-0039; } > $(COMPARE_REPORT); \
	cat $(COMPARE_REPORT); grep -q 'compare_floorplans: PASS' $(COMPARE_REPORT)

# ----------------------------------------------------------------------------
# Checks of a placed database
# ----------------------------------------------------------------------------

early:
	signoff run $(SIGNOFF) -D revision=$(REVISION) -D work=$(WORK_HOME) --early $(PLACED_DB)

check:
	openroad -python -no_splash -exit scripts/check_floorplan.py $(PLACED_DB)

utilization:
	openroad -python -no_splash -exit scripts/utilization.py $(PLACED_DB)

vt-share:
	openroad -python -no_splash -exit scripts/vt_share.py $(PLACED_DB)

picture:
	openroad -python -no_splash -exit scripts/layout_picture.py $(PLACED_DB) $(PICTURE)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The own checks run even when the command fails, so that one run gives every
# miss.
signoff: eco2
	signoff run $(SIGNOFF) -D revision=$(REVISION) -D work=$(WORK_HOME) -D variant=$(FINAL_VARIANT) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) own-checks || status=1; \
	exit $$status

FINAL_DB = $(FINAL_RESULTS)/6_final.odb
CTS_DB   = $(RESULTS)/4_cts.odb

FINAL_V  = $(FINAL_RESULTS)/6_final.v
SYNTH_V  = $(RESULTS)/1_2_yosys.v

own-checks:
	status=0; \
	python3 scripts/scan_shift.py $(FINAL_V) --work $(WORK_HOME)/owncheck/scan || status=1; \
	python3 scripts/reset_xcheck.py $(SYNTH_V) --work $(WORK_HOME)/owncheck/reset_synth || status=1; \
	python3 scripts/reset_xcheck.py $(FINAL_V) --work $(WORK_HOME)/owncheck/reset_final || status=1; \
	openroad -python -no_splash -exit scripts/port_registers.py $(FINAL_DB) || status=1; \
	openroad -python -no_splash -exit scripts/utilization.py $(CTS_DB) --max 56 || status=1; \
	openroad -python -no_splash -exit scripts/vt_share.py $(FINAL_DB) || status=1; \
	openroad -python -no_splash -exit scripts/check_floorplan.py $(FINAL_DB) --chains || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: model
	signoff run $(SIGNOFF) -D revision=$(REVISION) -D work=$(WORK_HOME) --only lock,design,bench,mutants,coverage --out build/signoff/ci
	signoff run signoff/$(DESIGN)_cond.toml -D revision=cond -D work=build/cond --only lock,design,bench,mutants,coverage --out build/signoff/ci_cond
	$(MAKE) gpl NUM_CORES=8
	$(MAKE) early check PLACED_DB=$(GPL_DB)
