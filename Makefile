# =============================================================================
# Makefile -- physical flow stages of the omr block
# =============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES    ?= 8
FLOW_VARIANT ?= base
SDC          ?= constraints/omr_flow.sdc
FLOW         ?= flow
RTL          ?= rtl

# Extra ORFS variables for a trial run, such as DESIGN_NAME=omr_tap
ORFS_ARGS    ?=

# DFFHQx4 has no scan twin, so synthesis must map to DFFHQN only. The
# platform assigns DONT_USE_CELLS after the design configuration, hence
# the command line.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

WORK         ?= build/omr
DESIGN_NAME  := $(or $(patsubst DESIGN_NAME=%,%,$(filter DESIGN_NAME=%,$(ORFS_ARGS))),omr)
RESULTS      := $(WORK)/results/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
LOGS         := $(WORK)/logs/asap7/$(DESIGN_NAME)/$(FLOW_VARIANT)
STAMPS       := $(WORK)/stamps/$(DESIGN_NAME)/$(FLOW_VARIANT)

# The flow's do- targets of one call must run in order, so the sub-make
# never joins the job server of a parallel CI run.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(abspath $(FLOW))/config.mk \
         WORK_HOME=$(CURDIR)/$(WORK) \
         FLOW_VARIANT=$(FLOW_VARIANT) \
         NUM_CORES=$(NUM_CORES) \
         SDC_FILE=$(abspath $(SDC)) \
         OMR_RTL=$(abspath $(RTL)) \
         DONT_USE_CELLS='$(DONT_USE)' \
         $(ORFS_ARGS)

OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit

SETTINGS     = $(FLOW_VARIANT) $(DONT_USE) $(ORFS_ARGS)

.PHONY: all synth floorplan place cts grt route final ci ci-function ci-flow ci-place check-slices clock-report clock-leg spare-report picture signoff clean FORCE
all: final

# =============================================================================
# Content stamps
# =============================================================================

# A stage's .sum file is rewritten only when the content of its inputs
# changes, so its date moves only then and make reruns exactly the stages
# whose inputs differ. Folders are left out of the sums, so that a copy of
# the same files elsewhere counts as unchanged.
define content_sum
$(STAMPS)/$(1).sum: $(3) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's|  .*/|  |'; echo '$$(SETTINGS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

RTL_FILES       = $(sort $(wildcard $(RTL)/*.sv))
FLOORPLAN_HOOKS = $(addprefix $(FLOW)/scripts/,scan_swap.tcl macros.tcl pins.tcl pdn.tcl slices.tcl slice_groups.tcl)
PLACE_HOOKS     = $(wildcard $(FLOW)/scripts/scan_stitch.tcl $(FLOW)/scripts/spares.tcl $(FLOW)/scripts/core_centroid.tcl)
CTS_HOOKS       = $(wildcard $(FLOW)/scripts/clock_trunk.tcl $(FLOW)/scripts/post_cts.tcl $(FLOW)/scripts/scan_restitch.tcl $(FLOW)/scripts/core_centroid.tcl)
ROUTE_HOOKS     = $(wildcard $(FLOW)/scripts/route_*.tcl)

$(eval $(call content_sum,synth,$(RTL_FILES) $(SDC) $(FLOW)/config.mk $(FLOW)/synth.mk,))
$(eval $(call content_sum,floorplan,$(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(FLOW)/config.mk $(FLOW)/floorplan.mk $(FLOORPLAN_HOOKS),$(STAMPS)/synth.done))
$(eval $(call content_sum,place_gp,$(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(FLOW)/config.mk $(FLOW)/place.mk $(PLACE_HOOKS),$(STAMPS)/floorplan.done))
$(eval $(call content_sum,place,$(RESULTS)/3_3_place_gp.odb $(FLOW)/config.mk $(FLOW)/place.mk $(PLACE_HOOKS),$(STAMPS)/place_gp.done))
$(eval $(call content_sum,cts,$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(FLOW)/config.mk $(FLOW)/cts.mk $(CTS_HOOKS),$(STAMPS)/place.done))
$(eval $(call content_sum,grt,$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(FLOW)/config.mk $(FLOW)/route.mk $(ROUTE_HOOKS),$(STAMPS)/cts.done))
$(eval $(call content_sum,route,$(RESULTS)/5_1_grt.odb $(FLOW)/config.mk $(FLOW)/route.mk $(ROUTE_HOOKS),$(STAMPS)/grt.done))
ECO_INPUTS      = $(FLOW)/scripts/eco_hold.tcl constraints/omr_func.sdc constraints/omr_shift.sdc
$(eval $(call content_sum,final,$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(FLOW)/config.mk $(FLOW)/final.mk $(FLOW)/scripts/final_layer_rc.tcl $(ECO_INPUTS),$(STAMPS)/route.done))

# =============================================================================
# Stages
# =============================================================================

synth: $(STAMPS)/synth.done
$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	@test -f $(SDC) || { echo "error: constraints $(SDC) not found"; exit 1; }
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

floorplan: $(STAMPS)/floorplan.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place_gp.done: $(STAMPS)/place_gp.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

place: $(STAMPS)/place.done
$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(MAKE) --no-print-directory check-slices DB=$(RESULTS)/3_place.odb
	touch $@

cts: $(STAMPS)/cts.done
$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(ORFS) do-cts
	touch $@

grt: $(STAMPS)/grt.done
$(STAMPS)/grt.done: $(STAMPS)/grt.sum
	$(ORFS) do-5_1_grt
	touch $@

route: $(STAMPS)/route.done
$(STAMPS)/route.done: $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

# Hold is repaired on the routed database (HOLD_ECO=1, the default; 0 skips
# it) in each sign-off mode, one round a mode (flow/scripts/eco_hold.tcl),
# and the last round routes the nets that the repair touched, before the
# final report and the GDS. Shift goes first: the nets that the first round leaves unrouted have
# no wire delay in the second, which over-repairs there, and the functional
# round guards the functional setup slack of what it adds.
#
# Each extraction runs in a session of its own that writes only a SPEF,
# because extract_parasitics drops the router's patch shapes from every wire
# it reads (run r07 lost them so). The repair session reads that SPEF, and
# the figures after the repair come from sessions that write nothing.
#
# On run r13's routed database it added 381 buffers (319 in shift, 62 in
# func), its route of the 846 touched nets ended clean at the fifth
# iteration, the DEF kept its patches (89,477 rectangles against 89,142),
# and sign-off's routing, drc and slack checks passed, hold +6.1 ps worst
# (shift FF) against +0.8 ps before. The repairs after the tree and global
# route keep their margin of 10 ps (flow/cts.mk): at 16 ps (run r15) they
# added 3,655 hold buffers against 1,591, 1,442 of them on scan inputs, and
# cost 11 ps of setup, for +2.5 ps of hold at sign-off.
HOLD_ECO ?= 1
$(STAMPS)/final.sum: private SETTINGS += HOLD_ECO=$(HOLD_ECO)
ifeq ($(HOLD_ECO),1)
ECO_STEPS = cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_eco_in.odb && \
            $(call eco_run,shift,6_eco_in.odb,6_eco_shift.odb,0) && \
            $(call eco_run,func,6_eco_shift.odb,6_1_fill.odb,1) && \
            $(call eco_extract,6_1_fill.odb) && \
            $(call eco_report,shift,6_1_fill.odb) && \
            $(call eco_report,func,6_1_fill.odb) && \
            grep -h "^eco_hold:" $(addprefix $(LOGS)/6_eco_,shift.log func.log shift_after.log func_after.log)
else
ECO_STEPS = @echo "final: no hold repair on the routed database (HOLD_ECO=0)"
endif
eco_call    = $(ORFS) RUN_LOG_NAME_STEM=$(1) run RUN_SCRIPT=$(abspath $(FLOW))/scripts/eco_hold.tcl
eco_db      = OMR_ECO_IN=$(abspath $(RESULTS))/$(1) OMR_ECO_SPEF=$(abspath $(RESULTS))/$(basename $(1)).spef
eco_mode    = OMR_ECO_MODE=$(1) OMR_ECO_SDC=$(abspath constraints/omr_$(1).sdc)
eco_extract = OMR_ECO_STEP=extract $(call eco_db,$(1)) $(call eco_call,6_eco_extract_$(basename $(1)))
eco_report  = OMR_ECO_STEP=report $(call eco_db,$(2)) $(call eco_mode,$(1)) $(call eco_call,6_eco_$(1)_after)
eco_run     = $(call eco_extract,$(2)) && \
              OMR_ECO_STEP=repair $(call eco_db,$(2)) $(call eco_mode,$(1)) \
              OMR_ECO_OUT=$(abspath $(RESULTS))/$(3) OMR_ECO_ROUTE=$(4) $(call eco_call,6_eco_$(1))

final: $(STAMPS)/final.done
$(STAMPS)/final.done: $(STAMPS)/final.sum
	$(ORFS) do-6_1_fill do-6_1_fill.sdc
	$(ECO_STEPS)
	$(ORFS) do-6_final.sdc do-6_report
	$(ORFS) do-gds
	$(MAKE) --no-print-directory check-slices DB=$(RESULTS)/6_final.odb
	touch $@

# =============================================================================
# Supply grid repair on the released database (release 1.5)
# =============================================================================

# Release 1.4's final database keeps one M7 piece of the supply grid that
# is 16 nm tall, with a V7 array on it, in the channel between the halos of
# the two line delays, and M3 pads of the grid's via stacks whose 34 nm
# ends stand 21 nm from signal wires. eco/grid_repair/pad_plan.py reads
# the released GDS and lists those pads, with the side on which each has
# room to grow, and eco/grid_repair/eco.tcl removes such pieces with their
# vias and makes the listed pads 37 nm tall, on a copy of that database,
# as its own variant; the flow then writes the final database,
# netlist and GDS as for any run. No cell, signal wire or pin changes.
# scripts/run_signoff.sh holds the GDS to scripts/check_metal_gaps.py.
GRID_ECO       := grid_repair
GRID_RESULTS   := $(WORK)/results/asap7/omr/$(GRID_ECO)
GRID_LOGS      := $(WORK)/logs/asap7/omr/$(GRID_ECO)
GRID_REPORTS   := $(WORK)/reports/asap7/omr/$(GRID_ECO)
GRID_STAMPS    := $(WORK)/stamps/omr/$(GRID_ECO)
GRID_INPUTS     = $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds $(RESULTS)/5_route.sdc \
                  eco/$(GRID_ECO)/eco.tcl eco/$(GRID_ECO)/pad_plan.py

.PHONY: grid-eco grid-views

$(eval $(call content_sum,$(GRID_ECO),$(GRID_INPUTS),$(STAMPS)/final.done))

grid-eco: $(GRID_STAMPS)/layout.done
$(GRID_STAMPS)/layout.done: $(STAMPS)/$(GRID_ECO).sum
	rm -rf $(GRID_RESULTS) $(GRID_LOGS) $(GRID_REPORTS)
	mkdir -p $(GRID_RESULTS) $(GRID_LOGS) $(GRID_REPORTS) $(GRID_STAMPS)
	cp $(RESULTS)/5_route.sdc $(GRID_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(GRID_RESULTS)/6_1_fill.sdc
	python3 eco/$(GRID_ECO)/pad_plan.py $(RESULTS)/6_final.gds $(GRID_REPORTS)/pad_plan.txt | tee $(GRID_LOGS)/pad_plan.log
	OMR_ECO_BASE=$(RESULTS)/6_final.odb OMR_ECO_OUT=$(GRID_RESULTS)/6_1_fill.odb OMR_ECO_PADS=$(GRID_REPORTS)/pad_plan.txt \
	  openroad -no_init -no_splash -threads 1 -exit eco/$(GRID_ECO)/eco.tcl \
	  2>&1 | tee $(GRID_LOGS)/eco.log
	cat $(GRID_LOGS)/pad_plan.log > $(GRID_REPORTS)/eco_summary.txt
	grep -h "^eco:" $(GRID_LOGS)/eco.log >> $(GRID_REPORTS)/eco_summary.txt
	$(ORFS) FLOW_VARIANT=$(GRID_ECO) do-6_final.sdc do-6_report
	$(ORFS) FLOW_VARIANT=$(GRID_ECO) do-gds
	$(MAKE) --no-print-directory check-slices DB=$(GRID_RESULTS)/6_final.odb
	touch $@

# Hand-off views of the repaired database
grid-views: grid-eco
	$(MAKE) --no-print-directory views VIEWS_DB=$(GRID_RESULTS)/6_final.odb VIEWS_OUT=$(WORK)/views_$(GRID_ECO)

# =============================================================================
# Checks
# =============================================================================

# Placement, then the flow checks on its database: unconstrained
# endpoints, unmatched constraints, macro legality and supply pins.
ci-place: $(STAMPS)/place.done
	OMR_DB=$(abspath $(RESULTS))/3_place.odb OMR_SDC=$(abspath $(SDC)) \
	  $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW))/scripts/check_flow.tcl

DB ?= $(RESULTS)/3_place.odb
check-slices:
	OMR_DB=$(DB) OMR_FLOW=$(FLOW) $(OPENROAD) $(FLOW)/scripts/check_slices.tcl

# The whole sign-off run and the project's own checks on the final database
signoff: $(STAMPS)/final.done bench-src $(GRID_STAMPS)/layout.done
	scripts/run_signoff.sh

# Clock tree figures in both modes at both corners, one corner a session
CLOCK_DB ?= $(RESULTS)/4_cts.odb
clock-report:
	for mode in func shift; do for corner in slow fast; do \
	  OMR_DB=$(abspath $(CLOCK_DB)) OMR_SDC=$(CURDIR)/constraints/omr_$$mode.sdc \
	  OMR_CORNER=$$corner $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl || exit 1; \
	done; done

# The test clock mux leg in the shift mode and the APB groups against the
# core's free flops, at both corners (scripts/clock_leg.tcl). With
# LEG_PARASITICS=placement or global_routing the wires are estimated.
LEG_DB         ?= $(RESULTS)/6_final.odb
LEG_PARASITICS ?= spef
clock-leg:
	for corner in slow fast; do \
	  OMR_DB=$(abspath $(LEG_DB)) OMR_CORNER=$$corner OMR_PARASITICS=$(LEG_PARASITICS) \
	  OMR_SPEF=$(abspath $(LEG_DB:.odb=.spef)) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_leg.tcl | grep "^clock_leg:" || exit 1; \
	done

# Spare cells by type and cluster, with the registers nearest to each
spare-report:
	OMR_DB=$(DB) $(OPENROAD) scripts/spare_report.tcl

# Layout picture of a database, as committed to runs/
PICTURE_VIEW ?= placement
PICTURE_HIGHLIGHT ?= spare_*
PICTURE_LIST ?=
PICTURE_NETS ?=
picture:
	@test -n "$(PNG)" || { echo "error: give PNG=path"; exit 1; }
	QT_QPA_PLATFORM=offscreen OMR_DB=$(DB) OMR_PNG=$(PNG) OMR_VIEW=$(PICTURE_VIEW) OMR_HIGHLIGHT='$(PICTURE_HIGHLIGHT)' \
	  OMR_HIGHLIGHT_LIST='$(PICTURE_LIST)' OMR_HIGHLIGHT_NETS='$(PICTURE_NETS)' \
	  $(OPENROAD) scripts/layout_picture.tcl
	convert $(PNG) -resize 480x480 -colors 32 $(PNG)

# Hand-off views and the slice placement on their own (flow/views.mk)
-include $(FLOW)/views.mk

# =============================================================================
# Testbench
# =============================================================================

# The testbench and its cases stay as released with release 1.2. Each later
# change adds its tests as a patch, applied in the order below to a copy
# under build/bench, and regenerates the case folders that it changes. The
# case generator reads the RTL package beside it, hence the copy of rtl/.
BENCH_CHANGES := eco/occlusion_off eco/first_item_apb_reset
BENCH_SRC     := build/bench/src
BENCH_PATCHES  = $(addsuffix /tb.patch,$(BENCH_CHANGES))
BENCH_CASES    = $(addsuffix /make_cases.sh,$(BENCH_CHANGES))
BENCH_COPIED  := rtl tb tests model design.json

.PHONY: bench-src
bench-src: $(BENCH_SRC)/.done
$(BENCH_SRC)/.done: $(BENCH_PATCHES) $(wildcard $(BENCH_CASES)) scripts/bench_design.py $(shell find $(BENCH_COPIED) -type f 2>/dev/null)
	rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)
	cp -r $(BENCH_COPIED) $(BENCH_SRC)/
	for patch in $(BENCH_PATCHES); do patch -s -p1 -d $(BENCH_SRC) < $$patch || exit 1; done
	for cases in $(BENCH_CASES); do if [ -f $$cases ]; then bash $$cases $(BENCH_SRC) || exit 1; fi; done
	python3 scripts/bench_design.py $(BENCH_SRC)
	touch $@

# =============================================================================
# Continuous integration
# =============================================================================

# The function checks and the flow run side by side: signoff takes
# SIGNOFF_JOBS threads, the flow NUM_CORES. Once the block is placed, the
# early sign-off runs beside check_flow and check_targets, which is why
# the make below takes three jobs. The defaults (NUM_CORES 8, SIGNOFF_JOBS
# 6) fit a 15-core machine, because the function half ends at about the
# time synthesis does, and synthesis runs on one core.
SIGNOFF_JOBS ?= 6
CI_OUT       ?= build/ci

.PHONY: ci-targets ci-early ci-reset-phase

ci:
	$(MAKE) --no-print-directory -k -j3 ci-function ci-flow ci-reset-phase
	@echo "ci: PASS"

ci-function: bench-src
	python3 -m pytest -q -p no:cacheprovider tests/test_model.py tests/grid
	signoff run signoff/omr.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI_OUT)/function
	signoff run signoff/omr_released_bench.toml --only design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/released_bench
	scripts/run_fourstate.sh

# The APB reset phase sweep on the synthesized netlist, with cell delays
# from the slow corner and no wires (scripts/run_reset_phase.sh)
ci-reset-phase: export SKIP_REPORT_METRICS = 1
ci-reset-phase: $(STAMPS)/synth.done bench-src
	mkdir -p $(CI_OUT)/reset_phase
	OMR_NETLIST=$(RESULTS)/1_2_yosys.v OMR_SDF=$(CI_OUT)/reset_phase/omr.sdf sta -no_init -exit scripts/write_sdf.tcl
	scripts/run_reset_phase.sh $(RESULTS)/1_2_yosys.v $(CI_OUT)/reset_phase/omr.sdf $(CI_OUT)/reset_phase $(SIGNOFF_JOBS)

# The stage reports of ORFS (report_metrics) are skipped in CI, because no
# CI check reads them and they hold the flow back by several minutes. The
# databases come out bit for bit the same without them. A tree that ran
# make ci keeps its floorplan and placement without these reports until
# those stages run again.
ci-flow: export SKIP_REPORT_METRICS = 1
ci-flow: ci-targets ci-early

ci-targets: ci-place
	python3 scripts/check_targets.py --db $(RESULTS)/3_place.odb --config $(FLOW)/config.mk

ci-early: $(STAMPS)/place.done
	signoff run signoff/omr.toml --early $(RESULTS)/3_place.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/early

# =============================================================================
# Housekeeping
# =============================================================================

clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/stamps
