# =============================================================================
# eco.mk -- metal-only ECOs on the released database
# =============================================================================

# Release 1.3 only. The Makefile includes this file at commit 7230955, where
# it builds and signs off the OCCLUSION_OFF change; the current layout is
# built from rtl/ and does not use it.

# The released RTL, testbench, cases and model stay as they are. Each ECO
# keeps its changes to them as patches, applied to a copy under build/eco,
# and its layout change as a script on the released routed database.
ECO          ?= occlusion_off
ECO_DIR      := eco/$(ECO)
ECO_SRC      := build/eco/$(ECO)/src
ECO_PATCHES   = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_COPIED   := rtl tb tests model design.json

.PHONY: eco-src

# =============================================================================
# Patched sources
# =============================================================================

# The copy's design.json names its files from the project root, where
# signoff runs, so its paths are rewritten to point into the copy.
eco-src: $(ECO_SRC)/.done
$(ECO_SRC)/.done: $(wildcard $(ECO_DIR)/*) scripts/eco_design.py $(shell find $(ECO_COPIED) -type f 2>/dev/null)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	if [ -x $(ECO_DIR)/make_cases.sh ]; then $(ECO_DIR)/make_cases.sh $(ECO_SRC) || exit 1; fi
	python3 scripts/eco_design.py $(ECO_SRC)
	touch $@

# =============================================================================
# Patched synthesis
# =============================================================================

# The netlist that sign-off's equivalence check compares the layout with.
# It is the flow's own synthesis, run on the patched RTL as its own variant.
ECO_RESULTS  := $(WORK)/results/asap7/omr/$(ECO)
ECO_LOGS     := $(WORK)/logs/asap7/omr/$(ECO)
ECO_REPORTS  := $(WORK)/reports/asap7/omr/$(ECO)
ECO_STAMPS   := $(WORK)/stamps/omr/$(ECO)
BASE_RESULTS := $(WORK)/results/asap7/omr/base

.PHONY: eco-synth eco eco-signoff

eco-synth: eco-src
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(ECO) RTL=$(ECO_SRC)/rtl

# =============================================================================
# Layout change
# =============================================================================

# The script edits release 1.2's final database and routes the changed
# nets. Its result stands in for the variant's 6_1_fill.odb, from which the
# flow writes the final database, the netlist and the GDS as for any run.
$(eval $(call content_sum,$(ECO)_route,$(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/5_route.sdc $(ECO_DIR)/eco.tcl,$(STAMPS)/final.done))

eco: $(ECO_STAMPS)/layout.done
$(ECO_STAMPS)/layout.done: $(STAMPS)/$(ECO)_route.sum
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_STAMPS)
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(BASE_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	OMR_ECO_BASE=$(BASE_RESULTS)/6_final.odb OMR_ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
	  OMR_ECO_DRC=$(ECO_REPORTS)/eco_drc.rpt OMR_ECO_USED=$(ECO_REPORTS)/used_spares.txt \
	  openroad -no_init -no_splash -threads $(NUM_CORES) -exit $(ECO_DIR)/eco.tcl \
	  2>&1 | tee $(ECO_LOGS)/eco.log
	grep -h "^eco:" $(ECO_LOGS)/eco.log > $(ECO_REPORTS)/eco_summary.txt
	$(ORFS) FLOW_VARIANT=$(ECO) do-6_final.sdc do-6_report
	$(ORFS) FLOW_VARIANT=$(ECO) do-gds
	$(MAKE) --no-print-directory check-slices DB=$(ECO_RESULTS)/6_final.odb
	touch $@

# =============================================================================
# Sign-off
# =============================================================================

eco-signoff: eco-synth eco
	scripts/run_signoff_eco.sh
