# ECO revision: pass-through exit in the south east third

# The revision starts from the base's routed database and writes a folder of
# its own. REVISION_BASE may name another routed base, which is then taken as
# built.
REVISION_BASE ?= $(BUILD_DIR)
REVISION_DIR  ?= $(BUILD_DIR)_eco
REVISION_LOGS := $(REVISION_DIR)/logs
REVISION_REPORTS := $(REVISION_DIR)/reports
# Share of the base's cells that the ECO may add, resize or move
ECO_LIMIT_PCT ?= 4
ECO_ODB       ?= $(REVISION_DIR)/6_final.odb
REVISION_SIGNOFF_OUT ?= build/signoff/ogm_eco

.PHONY: revision revision_views eco_disturbance revision_signoff

revision: $(REVISION_DIR)/6_final.gds

$(REVISION_DIR)/stamps/revision.sig: $(REVISION_BASE)/6_final.odb FORCE
	@mkdir -p $(@D) $(REVISION_LOGS) $(REVISION_REPORTS)
	$(call signature,$(REVISION_BASE)/6_final.odb $(REVISION_BASE)/6_final.spef $(ROUTED_SCRIPTS) flow/scripts/revision.tcl flow/scripts/route_retry.tcl flow/scripts/route_attempts.sh $(SDC_FILES),\
	  $(FILL_CELLS) $(LAYER_ADJUST) $(ECO_HOLD_MARGIN_PS) $(REVISION_DRT_ITERS))

$(REVISION_DIR)/6_final.odb: $(REVISION_DIR)/stamps/revision.sig
	BUILD_DIR=$(REVISION_DIR) REPORT_DIR=$(REVISION_REPORTS) BASE_DIR=$(REVISION_BASE) \
	  flow/scripts/route_attempts.sh $(REVISION_LOGS)/6_revision.log $(OPENROAD) flow/scripts/revision.tcl

$(REVISION_DIR)/6_final.gds: $(REVISION_DIR)/6_final.odb
	BUILD_DIR=$(REVISION_DIR) flow/scripts/stream.sh 2>&1 | tee $(REVISION_LOGS)/6_gds.log

# Hand-off views of the revision
# The ECO script goes with them.
revision_views: $(REVISION_DIR)/6_final.gds
	VIEW_CORNER=slow BUILD_DIR=$(REVISION_DIR) $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(REVISION_LOGS)/7_views_slow.log
	VIEW_CORNER=fast BUILD_DIR=$(REVISION_DIR) $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(REVISION_LOGS)/7_views_fast.log
	VIEW_CORNER=sdc SIGNOFF_MODE=func BUILD_DIR=$(REVISION_DIR) $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(REVISION_LOGS)/7_views_sdc_func.log
	VIEW_CORNER=sdc SIGNOFF_MODE=shift BUILD_DIR=$(REVISION_DIR) $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(REVISION_LOGS)/7_views_sdc_shift.log
	cp flow/scripts/revision.tcl $(REVISION_DIR)/views/ogm_eco.tcl

# Cells touched and the clock network against the base
# Like the other checks, it reads what is built and builds nothing.
eco_disturbance:
	@mkdir -p $(REVISION_REPORTS)
	BASE_ODB=$(REVISION_BASE)/6_final.odb ECO_ODB=$(ECO_ODB) ECO_LIMIT_PCT=$(ECO_LIMIT_PCT) REPORT_DIR=$(REVISION_REPORTS) \
	  openroad -no_init -no_splash -exit -threads 1 scripts/eco_disturbance.tcl

# Sign-off of the revision
# The floorplan check holds the base's pin sides, so it is not run here.
revision_signoff: $(REVISION_DIR)/6_final.gds
	@mkdir -p $(REVISION_LOGS)
	status=0; \
	signoff run signoff/ogm_eco.toml -D build=$(REVISION_DIR) -D base=$(REVISION_BASE) -j $(THREADS) $(SIGNOFF_FLAGS) \
	  --out $(REVISION_SIGNOFF_OUT) 2>&1 | tee $(REVISION_LOGS)/signoff.log || status=1; \
	$(MAKE) eco_disturbance || status=1; \
	$(MAKE) dft_checks BUILD_DIR=$(REVISION_DIR) SCAN_LIST=$(REVISION_BASE)/reports/scan_chains.txt || status=1; \
	$(MAKE) port_skew BUILD_DIR=$(REVISION_DIR) || status=1; \
	exit $$status
