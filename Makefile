# Farmington-OGM build

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS     ?= 8
DESIGN_JSON ?= design.json
BUILD_DIR   ?= build/ogm

include flow/config.mk

json_field   = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); v=d$(1); print(" ".join(v) if isinstance(v,list) else v)')
TOP          := $(call json_field,["top"])
DESIGN_FILES := $(call json_field,["files"])
SDC_FILES    := $(call json_field,["flow"]["sdc"])

REPORT_DIR  := $(BUILD_DIR)/reports
LOG_DIR     := $(BUILD_DIR)/logs
STAMP_DIR   := $(BUILD_DIR)/stamps
OPENROAD    := openroad -no_init -no_splash -exit -threads $(THREADS)

export THREADS BUILD_DIR REPORT_DIR TOP DESIGN_FILES SDC_FILES
export PLATFORM_DIR TECH_LEF SITE CELL_LEFS SLOW_LIBS DFF_LIB PRIMARY_TAG
export MACROS MACRO_LEFS MACRO_LIBS CLOCK_PERIOD_PS DONT_USE ABC_DRIVER ABC_LOAD_FF KOGGE_STONE
export CORE_UTIL ASPECT DIE_MARGIN TAP_CELL TAP_DISTANCE MACRO_HALO PIN_LAYERS_H PIN_LAYERS_V
export PLACE_DENSITY MIN_LAYER MAX_LAYER SCAN_CHAINS
export CLOCK_SLEW_LIMIT_PS CLOCK_SPLIT_SPAN CLOCK_GATE_SPAN CLOCK_GATE_PITCH CLOCK_GATE_SPREAD_SPAN CLOCK_GATE_DIRECT_SINKS CLOCK_GATE_DIRECT_CELL CLOCK_SPLIT_DEPTH VT_TAGS FAST_LIBS CTS_BUFFERS CTS_ROOT_BUF CTS_WIRE_LAYER CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_DELAY_BUFFER_DERATE HOLD_MARGIN_PS SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS ECO_SETUP_MARGIN_PS ECO_CLOCK_REPEATER CLOCK_MIN_LAYER LAYER_ADJUST GRT_OVERFLOW_LIMIT ECO_DRT_ITERS REVISION_DRT_ITERS ECO_ROUTE ECO_VT_HOLD_SETUP_PS ECO_VT_HOLD_ROUNDS ECO_VT_CLOCK ECO_VT_PORT_SKEW PORT_SKEW_LIMIT_PS ECO_PORT_SKEW_MARGIN_PS ECO_PORT_SKEW_DEPTH ECO_PORT_SKEW_ROUNDS TYP_LIBS ECO_METAL ECO_METAL_CLOCK_MARGIN_PS ECO_METAL_CLEAR_CELLS ECO_SLEW_LIMIT_PS ECO_SLEW_REPEATER ECO_PORT_DELAY_CELL FILL_CELLS
export QT_QPA_PLATFORM := offscreen

.PHONY: flow synth floorplan scan gp place cts grt route eco eco_route eco_clean eco_metal eco_metal_route eco_metal2 eco_metal2_route eco_metal_vt final gds views check early ci latency signoff model clean FORCE

flow: views

synth:     $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
scan:      $(BUILD_DIR)/3_1_scan.odb
gp:        $(BUILD_DIR)/3_2_gpl.odb
place:     $(BUILD_DIR)/3_place.odb
cts:       $(BUILD_DIR)/4_cts.odb
grt:       $(BUILD_DIR)/5_1_grt.odb
route:     $(BUILD_DIR)/5_2_route.odb
eco:       $(BUILD_DIR)/5_3_eco_placed.odb
eco_route: $(BUILD_DIR)/5_4_eco_route.odb
eco_clean: $(BUILD_DIR)/5_5_eco_clean.odb
eco_metal: $(BUILD_DIR)/5_6_eco_metal.odb
eco_metal_route: $(BUILD_DIR)/5_7_eco_metal_route.odb
eco_metal2: $(BUILD_DIR)/5_8_eco_metal2.odb
eco_metal2_route: $(BUILD_DIR)/5_9_eco_metal2_route.odb
eco_metal_vt: $(BUILD_DIR)/5_10_eco_metal_vt.odb
final:     $(BUILD_DIR)/6_final.odb
gds:       $(BUILD_DIR)/6_final.gds

# Stage signatures
# A stage reruns when the content of its inputs or settings changes. The
# signature file is rewritten only then, so restored build folders with fresh
# checkout times do not rebuild.
define signature
	@mkdir -p $(STAMP_DIR) $(REPORT_DIR) $(LOG_DIR)
	@{ sha256sum $(1); echo '$(strip $(2))'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

LOAD_SCRIPTS := flow/scripts/load.tcl

$(STAMP_DIR)/synth.sig: FORCE
	$(call signature,$(DESIGN_JSON) $(DESIGN_FILES) flow/scripts/synth.tcl,\
	  $(TOP) $(SLOW_LIBS) $(DFF_LIB) $(MACRO_LIBS) $(DONT_USE) $(CLOCK_PERIOD_PS) $(ABC_DRIVER) $(ABC_LOAD_FF) $(KOGGE_STONE))

$(STAMP_DIR)/floorplan.sig: $(BUILD_DIR)/1_synth.v FORCE
	$(call signature,$< $(LOAD_SCRIPTS) flow/scripts/floorplan.tcl flow/scripts/pdn.tcl $(SDC_FILES),\
	  $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(CORE_UTIL) $(ASPECT) $(DIE_MARGIN) $(TAP_CELL) $(TAP_DISTANCE) $(MACRO_HALO) $(PIN_LAYERS_H) $(PIN_LAYERS_V))

$(STAMP_DIR)/scan.sig: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call signature,$< $(LOAD_SCRIPTS) flow/scripts/scan.tcl,)

$(STAMP_DIR)/gpl.sig: $(BUILD_DIR)/3_1_scan.odb FORCE
	$(call signature,$< $(LOAD_SCRIPTS) flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $(SDC_FILES),\
	  $(PLACE_DENSITY) $(MIN_LAYER) $(MAX_LAYER) $(SCAN_CHAINS))

$(STAMP_DIR)/place.sig: $(BUILD_DIR)/3_2_gpl.odb FORCE
	$(call signature,$< $(LOAD_SCRIPTS) flow/scripts/place.tcl $(SDC_FILES),$(MIN_LAYER) $(MAX_LAYER))

POST_PLACE_SCRIPTS := flow/scripts/load_corners.tcl
# Stages after detailed routing read their constraints after the parasitics.
ROUTED_SCRIPTS := $(POST_PLACE_SCRIPTS) flow/scripts/routed_constraints.tcl

$(STAMP_DIR)/cts.sig: $(BUILD_DIR)/3_place.odb FORCE
	$(call signature,$< $(POST_PLACE_SCRIPTS) flow/scripts/cts.tcl flow/scripts/scan_reorder.tcl $(SDC_FILES),\
	  $(FAST_LIBS) $(CTS_BUFFERS) $(CTS_ROOT_BUF) $(CTS_WIRE_LAYER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(CLOCK_SPLIT_SPAN) $(CLOCK_GATE_SPAN) $(CLOCK_GATE_PITCH) $(CLOCK_GATE_SPREAD_SPAN) $(CLOCK_GATE_DIRECT_SINKS) $(CLOCK_GATE_DIRECT_CELL) $(CLOCK_SPLIT_DEPTH) $(CTS_DELAY_BUFFER_DERATE) $(HOLD_MARGIN_PS) $(SETUP_MARGIN_PS) $(CLOCK_MIN_LAYER))

$(STAMP_DIR)/grt.sig: $(BUILD_DIR)/4_cts.odb FORCE
	$(call signature,$< $(POST_PLACE_SCRIPTS) flow/scripts/global_route.tcl $(SDC_FILES),\
	  $(LAYER_ADJUST) $(GRT_OVERFLOW_LIMIT) $(HOLD_MARGIN_PS) $(SETUP_MARGIN_PS))

$(STAMP_DIR)/route.sig: $(BUILD_DIR)/5_1_grt.odb FORCE
	$(call signature,$< $(POST_PLACE_SCRIPTS) flow/scripts/detail_route.tcl,)

$(STAMP_DIR)/eco.sig: $(BUILD_DIR)/5_2_route.odb FORCE
	$(call signature,$< $(ROUTED_SCRIPTS) flow/scripts/eco.tcl $(SDC_FILES),$(ECO_HOLD_MARGIN_PS) $(ECO_SETUP_MARGIN_PS) $(ECO_CLOCK_REPEATER) $(ECO_ROUTE) $(ECO_VT_CLOCK) $(ECO_VT_PORT_SKEW) $(PORT_SKEW_LIMIT_PS) $(ECO_PORT_SKEW_MARGIN_PS) $(ECO_PORT_SKEW_DEPTH) $(ECO_PORT_SKEW_ROUNDS))

$(STAMP_DIR)/eco_route.sig: $(BUILD_DIR)/5_3_eco_placed.odb FORCE
	$(call signature,$< $(ROUTED_SCRIPTS) flow/scripts/eco_route.tcl flow/scripts/eco_vt_hold.tcl flow/scripts/route_retry.tcl flow/scripts/route_attempts.sh $(SDC_FILES),$(ECO_DRT_ITERS) $(ECO_ROUTE) $(ECO_VT_HOLD_SETUP_PS) $(ECO_VT_HOLD_ROUNDS))

$(STAMP_DIR)/eco_clean.sig: $(BUILD_DIR)/5_4_eco_route.odb FORCE
	$(call signature,$< $(POST_PLACE_SCRIPTS) flow/scripts/eco_clean.tcl flow/scripts/route_retry.tcl flow/scripts/route_attempts.sh $(SDC_FILES),$(ECO_ROUTE))

$(STAMP_DIR)/eco_metal.sig: $(BUILD_DIR)/5_5_eco_clean.odb FORCE
	$(call signature,$< $(BUILD_DIR)/5_2_route.spef $(ROUTED_SCRIPTS) flow/scripts/eco_metal.tcl flow/scripts/port_registers.tcl $(SDC_FILES),$(ECO_METAL) $(ECO_PORT_DELAY_CELL) $(PORT_SKEW_LIMIT_PS) $(ECO_PORT_SKEW_MARGIN_PS) $(TYP_LIBS) $(CLOCK_SLEW_LIMIT_PS) $(ECO_METAL_CLOCK_MARGIN_PS) $(ECO_CLOCK_REPEATER) $(ECO_SLEW_LIMIT_PS) $(ECO_SLEW_REPEATER) $(ECO_HOLD_MARGIN_PS) $(ECO_SETUP_MARGIN_PS))

$(STAMP_DIR)/eco_metal_route.sig: $(BUILD_DIR)/5_6_eco_metal.odb FORCE
	$(call signature,$< $(ROUTED_SCRIPTS) flow/scripts/eco_metal_route.tcl flow/scripts/route_retry.tcl flow/scripts/route_attempts.sh $(SDC_FILES),$(ECO_DRT_ITERS) $(ECO_METAL_CLEAR_CELLS))

$(STAMP_DIR)/eco_metal2.sig: $(BUILD_DIR)/5_7_eco_metal_route.odb FORCE
	$(call signature,$< $(BUILD_DIR)/5_7_eco_metal_route.spef $(ROUTED_SCRIPTS) flow/scripts/eco_metal.tcl flow/scripts/port_registers.tcl $(SDC_FILES),$(ECO_METAL) $(ECO_PORT_DELAY_CELL) $(PORT_SKEW_LIMIT_PS) $(ECO_PORT_SKEW_MARGIN_PS) $(TYP_LIBS) $(CLOCK_SLEW_LIMIT_PS) $(ECO_METAL_CLOCK_MARGIN_PS) $(ECO_CLOCK_REPEATER) $(ECO_SLEW_LIMIT_PS) $(ECO_SLEW_REPEATER) $(ECO_HOLD_MARGIN_PS) $(ECO_SETUP_MARGIN_PS))

$(STAMP_DIR)/eco_metal2_route.sig: $(BUILD_DIR)/5_8_eco_metal2.odb FORCE
	$(call signature,$< $(ROUTED_SCRIPTS) flow/scripts/eco_metal_route.tcl flow/scripts/route_retry.tcl flow/scripts/route_attempts.sh $(SDC_FILES),$(ECO_DRT_ITERS) $(ECO_METAL_CLEAR_CELLS))

$(STAMP_DIR)/eco_metal_vt.sig: $(BUILD_DIR)/5_9_eco_metal2_route.odb FORCE
	$(call signature,$< $(BUILD_DIR)/5_9_eco_metal2_route.spef $(ROUTED_SCRIPTS) flow/scripts/eco_metal_vt.tcl flow/scripts/eco_vt_hold.tcl $(SDC_FILES),$(ECO_VT_HOLD_SETUP_PS) $(ECO_VT_HOLD_ROUNDS))

$(STAMP_DIR)/final.sig: $(BUILD_DIR)/5_10_eco_metal_vt.odb FORCE
	$(call signature,$< $(ROUTED_SCRIPTS) flow/scripts/final.tcl $(SDC_FILES),$(FILL_CELLS))

$(STAMP_DIR)/gds.sig: $(BUILD_DIR)/6_final.odb FORCE
	$(call signature,$(BUILD_DIR)/6_final.def flow/scripts/stream.sh,)

# Stages
$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth.sig
	yosys -c flow/scripts/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 || { tail -20 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep "Chip area for top module" $(REPORT_DIR)/synth_stat.txt | tail -1

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sig
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOG_DIR)/2_floorplan.log

$(BUILD_DIR)/3_1_scan.odb: $(STAMP_DIR)/scan.sig
	$(OPENROAD) flow/scripts/scan.tcl 2>&1 | tee $(LOG_DIR)/3_1_scan.log

# A constraint that matches nothing is only a warning in OpenSTA, so the log
# is searched for one before the checkpoint counts.
$(BUILD_DIR)/3_2_gpl.odb: $(STAMP_DIR)/gpl.sig
	$(OPENROAD) flow/scripts/global_place.tcl 2>&1 | tee $(LOG_DIR)/3_2_gpl.log
	@if grep -E "WARNING STA-[0-9]+\].*(not found|matched no)" $(LOG_DIR)/3_2_gpl.log; then \
	  rm -f $@; echo "constraints name objects that do not exist"; exit 1; fi

# The grid check is order-only, so a rerun of it does not redo placement.
$(BUILD_DIR)/3_place.odb: $(STAMP_DIR)/place.sig | $(STAMP_DIR)/grid.ok
	$(OPENROAD) flow/scripts/place.tcl 2>&1 | tee $(LOG_DIR)/3_place.log

# Power grid check
# check_power_grid takes about a minute over both nets, so it reads the written
# floorplan and runs beside scan insertion and global placement under make -j.
# Its log goes to a file alone, since it would break into the placer's output.
$(STAMP_DIR)/grid.ok: $(BUILD_DIR)/2_floorplan.odb flow/scripts/check_grid.tcl
	@echo "checking the power grid of $<"
	$(OPENROAD) flow/scripts/check_grid.tcl > $(LOG_DIR)/2_grid.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/2_grid.log; exit 1; }
	@grep "PSM-0040" $(LOG_DIR)/2_grid.log
	@touch $@

# The stages after placement also run alone on a build folder with do-STAGE.
$(BUILD_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sig
	$(MAKE) do-cts

$(BUILD_DIR)/5_1_grt.odb: $(STAMP_DIR)/grt.sig
	$(MAKE) do-grt
	$(MAKE) do-congestion

$(BUILD_DIR)/5_2_route.odb: $(STAMP_DIR)/route.sig
	$(MAKE) do-route

$(BUILD_DIR)/5_3_eco_placed.odb: $(STAMP_DIR)/eco.sig
	$(MAKE) do-eco

$(BUILD_DIR)/5_4_eco_route.odb: $(STAMP_DIR)/eco_route.sig
	$(MAKE) do-eco-route

$(BUILD_DIR)/5_5_eco_clean.odb: $(STAMP_DIR)/eco_clean.sig
	$(MAKE) do-eco-clean

$(BUILD_DIR)/5_6_eco_metal.odb: $(STAMP_DIR)/eco_metal.sig
	$(MAKE) do-eco-metal

$(BUILD_DIR)/5_7_eco_metal_route.odb: $(STAMP_DIR)/eco_metal_route.sig
	$(MAKE) do-eco-metal-route

$(BUILD_DIR)/5_8_eco_metal2.odb: $(STAMP_DIR)/eco_metal2.sig
	$(MAKE) do-eco-metal2

$(BUILD_DIR)/5_9_eco_metal2_route.odb: $(STAMP_DIR)/eco_metal2_route.sig
	$(MAKE) do-eco-metal2-route

$(BUILD_DIR)/5_10_eco_metal_vt.odb: $(STAMP_DIR)/eco_metal_vt.sig
	$(MAKE) do-eco-metal-vt

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final.sig
	$(MAKE) do-final
	$(MAKE) do-clock-picture

$(BUILD_DIR)/6_final.gds: $(STAMP_DIR)/gds.sig
	$(MAKE) do-gds

.PHONY: do-cts do-grt do-congestion do-clock-picture do-route do-eco do-eco-route do-eco-clean do-eco-metal do-eco-metal-route do-eco-metal2 do-eco-metal2-route do-eco-metal-vt do-final do-gds
do-cts:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOG_DIR)/4_cts.log

do-grt:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD) flow/scripts/global_route.tcl 2>&1 | tee $(LOG_DIR)/5_1_grt.log

# The picture of the router's usage per gcell
do-congestion:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	openroad -no_init -no_splash -exit -threads 1 flow/scripts/congestion_map.tcl 2>&1 | tee $(LOG_DIR)/5_1_congestion.log

do-clock-picture:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	CLOCK_PICTURE_ODB=$(BUILD_DIR)/6_final.odb openroad -no_init -no_splash -exit -threads 1 flow/scripts/clock_picture.tcl 2>&1 | tee $(LOG_DIR)/6_clock_picture.log

do-route:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD) flow/scripts/detail_route.tcl 2>&1 | tee $(LOG_DIR)/5_2_route.log

do-eco:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(LOG_DIR)/5_3_eco.log

do-eco-route:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	flow/scripts/route_attempts.sh $(LOG_DIR)/5_4_eco_route.log $(OPENROAD) flow/scripts/eco_route.tcl

do-eco-clean:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	flow/scripts/route_attempts.sh $(LOG_DIR)/5_5_eco_clean.log $(OPENROAD) flow/scripts/eco_clean.tcl

# The metal ECO runs in two rounds, each a repair and a route.
do-eco-metal:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	ECO_METAL_ROUND=1 $(OPENROAD) flow/scripts/eco_metal.tcl 2>&1 | tee $(LOG_DIR)/5_6_eco_metal.log

do-eco-metal-route:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	ECO_METAL_ROUND=1 flow/scripts/route_attempts.sh $(LOG_DIR)/5_7_eco_metal_route.log $(OPENROAD) flow/scripts/eco_metal_route.tcl

do-eco-metal2:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	ECO_METAL_ROUND=2 $(OPENROAD) flow/scripts/eco_metal.tcl 2>&1 | tee $(LOG_DIR)/5_8_eco_metal2.log

do-eco-metal2-route:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	ECO_METAL_ROUND=2 flow/scripts/route_attempts.sh $(LOG_DIR)/5_9_eco_metal2_route.log $(OPENROAD) flow/scripts/eco_metal_route.tcl

do-eco-metal-vt:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD) flow/scripts/eco_metal_vt.tcl 2>&1 | tee $(LOG_DIR)/5_10_eco_metal_vt.log

do-final:
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(LOG_DIR)/6_final.log

do-gds:
	@mkdir -p $(LOG_DIR)
	flow/scripts/stream.sh 2>&1 | tee $(LOG_DIR)/6_gds.log

# Hand-off views
# Each corner's timing view is written in a session of its own.
# The constraints of each mode are written in sessions of their own too.
views: $(BUILD_DIR)/6_final.gds
	$(MAKE) do-views

.PHONY: do-views
do-views:
	@mkdir -p $(LOG_DIR)
	VIEW_CORNER=slow $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/7_views_slow.log
	VIEW_CORNER=fast $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/7_views_fast.log
	VIEW_CORNER=sdc SIGNOFF_MODE=func $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/7_views_sdc_func.log
	VIEW_CORNER=sdc SIGNOFF_MODE=shift $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOG_DIR)/7_views_sdc_shift.log

# Checks
CHECK_ODB ?= $(BUILD_DIR)/3_place.odb

# The check reads what is built and builds nothing, so an expectation given on
# the command line is tested against the same databases.
check:
	@test -f $(CHECK_ODB) || { echo "$(CHECK_ODB) is not built"; exit 1; }
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) flow/scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

early: $(BUILD_DIR)/3_place.odb
	signoff run signoff/ogm.toml -j $(THREADS) --early $< --out $(BUILD_DIR)/signoff_early 2>&1 | tee $(LOG_DIR)/signoff_early.log

# Continuous integration
# The function groups and the ring node testbench need only the sources, so
# they run beside the flow on CI_JOBS cores, and their log is printed when
# both have ended. The target fails if either failed. The flow runs under -j2
# so that the grid check runs beside placement, and the early run and the
# floorplan check read the placed database side by side.
CI_JOBS ?= 4
ci:
	@mkdir -p $(LOG_DIR)
	( status=0; tests/run_ring.sh || status=1; \
	  signoff run signoff/ogm.toml -j $(CI_JOBS) --only lock,design,bench,coverage,mutants \
	    --out $(BUILD_DIR)/signoff_function || status=1; \
	  exit $$status ) > $(LOG_DIR)/signoff_function.log 2>&1 & function_pid=$$!; \
	flow=0; { $(MAKE) -j2 place && $(MAKE) -j2 early check; } || flow=$$?; \
	function=0; wait $$function_pid || function=$$?; \
	cat $(LOG_DIR)/signoff_function.log; \
	echo "ci: function groups exit $$function, flow exit $$flow"; \
	test $$function -eq 0 -a $$flow -eq 0

# Netlist checks: scan flush, four-state reset, threshold flavours
include scripts/checks.mk

# Sign-off
# The whole sign-off run and the project's own checks all run on the final
# views of the base and then of the ECO revision, which is built from the
# base's routed database, and the target fails if any of them failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   ?= build/signoff/ogm
signoff: $(BUILD_DIR)/6_final.gds
	@mkdir -p $(LOG_DIR)
	status=0; \
	signoff run signoff/ogm.toml -D build=$(BUILD_DIR) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) 2>&1 | tee $(LOG_DIR)/signoff.log || status=1; \
	$(MAKE) check CHECK_ODB=$(BUILD_DIR)/6_final.odb || status=1; \
	$(MAKE) dft_checks || status=1; \
	$(MAKE) latency || status=1; \
	$(MAKE) port_skew || status=1; \
	$(MAKE) revision_signoff || status=1; \
	exit $$status

# Field latency and line close times on the RTL
latency:
	@mkdir -p $(LOG_DIR)
	LATENCY_WORK=$(BUILD_DIR)_latency tb/run_latency.sh 2>&1 | tee $(LOG_DIR)/latency.log

# Protocol models, outside CI
model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD_DIR)

include flow/revision.mk

FORCE:
