# =============================================================================
# views.mk -- hand-off views and the slice placement on their own
# =============================================================================

.PHONY: views check-views place-slices integration-tables

PYTHON_EXE ?= python3

# A flow call with its work area in the given folder, for the platform's
# variables and the flow's own run target. Its logs land in that folder.
orfs_in    = $(ORFS) WORK_HOME=$(abspath $(1)) LOG_DIR=$(abspath $(1)) \
             RESULTS_DIR=$(abspath $(1)) REPORTS_DIR=$(abspath $(1)) OBJECTS_DIR=$(abspath $(1))

# The platform's variables as shell exports, for the scripts run outside the flow
PLATFORM_VARIABLES = SLOW_LIB_FILES FAST_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS \
                     FILL_CELLS TAP_CELL_NAME PLATFORM_DIR GDS_FILES ADDITIONAL_GDS
platform_exports   = $(call orfs_in,$(1)) $(addprefix print-,$(PLATFORM_VARIABLES)) \
                     | sed -n 's/^\([A-Z_]*\): \(.*\)$$/export \1="\2"/p'

# =============================================================================
# Views
# =============================================================================

# Views of the final database
VIEWS_DB   ?= $(WORK)/results/asap7/omr/base/6_final.odb
VIEWS_GDS  ?= $(VIEWS_DB:.odb=.gds)
VIEWS_OUT  ?= $(WORK)/views
VIEWS_WORK  = $(VIEWS_OUT)/work

views_run  = OMR_VIEWS_DB=$(abspath $(VIEWS_DB)) OMR_VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
             OMR_VIEWS_WORK=$(abspath $(VIEWS_WORK)) $(2) \
             $(call orfs_in,$(VIEWS_WORK)) RUN_LOG_NAME_STEM=$(1) \
             run RUN_SCRIPT=$(abspath $(FLOW))/scripts/$(3) > /dev/null \
             || { tail -n 20 $(VIEWS_WORK)/$(1).log; exit 1; }

views:
	@test -f $(VIEWS_DB) || { echo "views: no database $(VIEWS_DB)"; exit 1; }
	@test -f $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS)"; exit 1; }
	@case "$(abspath $(VIEWS_OUT))/" in "$(abspath $(dir $(VIEWS_DB)))"/*) \
	  echo "views: $(VIEWS_OUT) lies in the database's own folder"; exit 1;; esac
	rm -rf $(VIEWS_OUT)/omr* $(VIEWS_OUT)/manifest.txt $(VIEWS_WORK) $(VIEWS_OUT)/check
	mkdir -p $(VIEWS_WORK)

	cp $(VIEWS_GDS) $(VIEWS_OUT)/omr.gds
	eval "$$($(call platform_exports,$(VIEWS_WORK)))" && \
	  $(PYTHON_EXE) scripts/views_gds_note.py $(VIEWS_OUT)/omr.gds $(VIEWS_GDS) > $(VIEWS_OUT)/omr_gds_note.txt

	$(call views_run,views_layout,,views_layout.tcl)
	$(call views_run,views_spef,,views_spef.tcl)
	for corner in slow fast; do \
	  $(call views_run,views_model_$$corner,OMR_VIEWS_CORNER=$$corner \
	    OMR_VIEWS_SDC=$(CURDIR)/constraints/omr_func.sdc,views_model.tcl) || exit 1; \
	done
	for mode in func shift; do \
	  $(call views_run,views_sdc_$$mode,OMR_VIEWS_MODE=$$mode \
	    OMR_VIEWS_SDC=$(CURDIR)/constraints/omr_$$mode.sdc,views_sdc.tcl) || exit 1; \
	done

	{ echo "database $(abspath $(VIEWS_DB))"; \
	  echo "commit   $$(git describe --always --dirty)"; \
	  cd $(VIEWS_OUT) && sha256sum $(abspath $(VIEWS_DB)) omr*; } > $(VIEWS_OUT)/manifest.txt
	$(MAKE) --no-print-directory check-views

# Read-back of every view, or of the checks in CHECK_ONLY (lef, netlist,
# liberty, sdc, gds, comma-separated)
CHECK_ONLY ?=
check-views:
	eval "$$($(call platform_exports,$(VIEWS_WORK)))" && \
	  $(PYTHON_EXE) scripts/check_views.py --views $(VIEWS_OUT) --db $(VIEWS_DB) \
	    $(if $(CHECK_ONLY),--only $(CHECK_ONLY))

# =============================================================================
# Slice placement
# =============================================================================

# The sliced registers back to their slots on a placed or routed database,
# the other cells legalized around them, then the slice check on the result.
place-slices:
	@test -f "$(DB)" || { echo "place-slices: give DB=placed database"; exit 1; }
	@test -n "$(OUT)" || { echo "place-slices: give OUT=database to write"; exit 1; }
	@test "$(abspath $(DB))" != "$(abspath $(OUT))" || { echo "place-slices: OUT must differ from DB"; exit 1; }
	mkdir -p $(dir $(OUT))
	OMR_DB=$(abspath $(DB)) OMR_OUT=$(abspath $(OUT)) \
	  $(call orfs_in,$(dir $(OUT))) RUN_LOG_NAME_STEM=$(basename $(notdir $(OUT)))_place_slices \
	  run RUN_SCRIPT=$(abspath $(FLOW))/scripts/place_slices.tcl
	$(MAKE) --no-print-directory check-slices DB=$(OUT)

# =============================================================================
# Integration notes
# =============================================================================

# Pin and macro tables of doc/integration.rst from a final database; RUN
# names the run in the file.
integration-tables:
	@test -n "$(RUN)" || { echo "integration-tables: give RUN=name of the run"; exit 1; }
	OMR_DB=$(abspath $(VIEWS_DB)) OMR_TABLES=$(CURDIR)/doc/integration_tables.rst OMR_RUN=$(RUN) \
	  $(OPENROAD) scripts/integration_tables.tcl
