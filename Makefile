# ------------------------------------------------------------------
# Makefile  Kerava-STBC build
# ------------------------------------------------------------------

SHELL       := bash
.SHELLFLAGS := -o pipefail -c

DESIGN_JSON ?= design.json
FLOW_BUILD  ?= build/flow
# Results depend on the thread count. At 8, pass-12's and pass-13's runs
# from synthesis gave the same reports up to the global route, and the
# detailed route differed (setup -83.6 against -87.9 ps at SS)
NUM_CORES   ?= 8

include flow/config.mk

export NUM_CORES
export FLOW_BUILD

# ------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------
.SECONDEXPANSION:
.PHONY: synth floorplan place dplace cts grt route eco detour final gds views unit-cells flow-check flow-image gds-image clean-flow FORCE

design_field = $(shell jq -r '$(1) // empty | if type == "object" then to_entries[] | "\(.key)=\(.value)" elif type == "array" then .[] else . end' $(DESIGN_JSON))

FLOW_RESULTS  := $(FLOW_BUILD)/results
SYNTH_NETLIST := $(FLOW_RESULTS)/1_synth.v
FLOORPLAN_DB  := $(FLOW_RESULTS)/2_floorplan.odb
PLACE_DB      := $(FLOW_RESULTS)/3_place.odb
DPLACE_DB     := $(FLOW_RESULTS)/4_dplace.odb
CTS_DB        := $(FLOW_RESULTS)/5_cts.odb
GRT_DB        := $(FLOW_RESULTS)/6_grt.odb
ROUTE_DB      := $(FLOW_RESULTS)/7_route.odb
ECO_DB        := $(FLOW_RESULTS)/8_eco.odb
DETOUR_DB     := $(FLOW_RESULTS)/8_detours.odb
FINAL_DB      := $(FLOW_RESULTS)/9_final.odb
FINAL_GDS     := $(FLOW_RESULTS)/9_final.gds
FLOW_LOGS     := $(FLOW_BUILD)/logs
FLOW_REPORTS  := $(FLOW_BUILD)/reports

KIT_SCRIPTS   := flow/kit.tcl flow/setup.tcl
SETTINGS      := $(FLOW_BUILD)/settings
OPENROAD      := openroad -no_init -exit -threads $(NUM_CORES)
STAGE_ENV      = DESIGN_TOP=$(call design_field,.top) REPORT_DIR=$(FLOW_REPORTS)

# Each stage's settings are kept in a file that changes only with them, so
# make restarts from the first stage whose settings or scripts changed.
define stage_settings
$(SETTINGS)/$(1).vars: FORCE
	@mkdir -p $$(@D)
	@echo '$$(foreach name,$(2),$$(name)=$$($$(name)))' > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

$(eval $(call stage_settings,synth,VT_LIST DONT_USE CORE_PERIOD_PS ABC_DELAY_PS ABC_SCRIPT CLOCK_GATE_MIN_FLOPS SYNTH_ARITH LCU_MAP))
$(eval $(call stage_settings,floorplan,CORE_WIDTH CORE_HEIGHT CORE_MARGIN CORE_UTILIZATION CORE_ASPECT NOTCH_WIDTH NOTCH_HEIGHT MACRO_HALO SLOT_CHANNEL SRAM_STACK_GAP CHANNEL_STORE_GAP TAP_DISTANCE RESET_PORTS SCAN_CHAINS))
$(eval $(call stage_settings,place,PLACE_DENSITY PLACE_DENSITY_ADDON MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call stage_settings,cts,CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BALANCE_LATENCY CTS_BALANCE_LEVELS ROOT_REGISTERS CLOCK_TRUNK_RULE ALIGN_FABRIC_CLOCK REPAIR_TIMING_ARGS CLOCK_LEAF_SLEW_PS CLOCK_BALANCE_TOLERANCE_PS CLOCK_DELAY_CELL SLIM_DELAY_BUFFERS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS SLVT_TARGET_PCT))
$(eval $(call stage_settings,grt,GRT_REPAIR GRT_UPPER_ADJUSTMENT CLOCK_REFINE CLOCK_BALANCE_TOLERANCE_PS CLOCK_DELAY_CELL ROOT_REGISTERS SETUP_MARGIN_PS HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS REPAIR_SLEW_MARGIN_PCT SLVT_TARGET_PCT MIN_ROUTING_LAYER MAX_ROUTING_LAYER))
$(eval $(call stage_settings,route,ROUTE_END_ITER))
$(eval $(call stage_settings,eco,GRT_UPPER_ADJUSTMENT ECO_ESTIMATE_NEW_NETS ECO_LONG_NET_DRIVERS HOLD_SETUP_MARGIN_PS REPAIR_SLEW_MARGIN_PCT ECO_HOLD_MARGIN_PS ECO_REPAIR_SETUP ECO_REPAIR_HOLD ECO_REPAIR_DESIGN ROUTE_END_ITER))
$(eval $(call stage_settings,detour,ECO_DETOUR_BUFFERS ECO_DETOUR_RATIO ECO_DETOUR_SLEW_PS GRT_UPPER_ADJUSTMENT ROUTE_END_ITER ECO_PORT_CLOCK_HIGH_PS ECO_PORT_CLOCK_LOW_PS ECO_DETOUR_HOLD ECO_DETOUR_HOLD_MARGIN_PS HOLD_SETUP_MARGIN_PS ECO_PORT_CLOCK_SPLIT ECO_CLOCK_PIN_SLEW_PS ECO_CLOCK_PIN_GROUP ECO_CLOCK_TRIM_ALL ECO_GATE_ADVANCE ECO_DETOUR_HOLD_FLAVOURS FINAL_SETUP_MARGIN_PS ECO_DETOUR_HOLD_TRIM ECO_HOLD_MARGIN_PS ECO_LOCAL_ENABLES_UM ECO_DETOUR_REROUTES ECO_DETOUR_PAD_SITES ECO_CLOCK_NET_SLEW_PS CTS_CLUSTER_DIAMETER CLOCK_DELAY_CELL SETUP_MARGIN_PS))
$(eval $(call stage_settings,final,LEAKAGE_RECOVERY LEAKAGE_RECOVERY_LVT LEAKAGE_FIRST_PS LEAKAGE_MARGIN_PS FINAL_FLAVOUR_TIMING FINAL_SETUP_MARGIN_PS FINAL_HOLD_MARGIN_PS))

FORCE:

synth: $(SYNTH_NETLIST)
floorplan: $(FLOORPLAN_DB)
place: $(PLACE_DB)
dplace: $(DPLACE_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
detour: $(DETOUR_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

$(SYNTH_NETLIST): $(DESIGN_JSON) $$(call design_field,.files) flow/synth.tcl flow/unit_cells.tcl $(KIT_SCRIPTS) $(SETTINGS)/synth.vars
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	$(STAGE_ENV) \
	RTL_FILES="$(call design_field,.files)" \
	RTL_INCLUDES="$(call design_field,.inc)" \
	RTL_DEFINES="$(call design_field,.defines)" \
	SYNTH_NETLIST=$@.partial \
	yosys -c flow/synth.tcl 2>&1 | tee $(FLOW_LOGS)/1_synth.log > /dev/null
	mv $@.partial $@
	$(STAGE_ENV) $(OPENROAD) flow/unit_cells.tcl 2>&1 | tee $(FLOW_LOGS)/1_unit_cells.log | sed -n '/^Unit/,$$p'

unit-cells: $(SYNTH_NETLIST)
	$(STAGE_ENV) $(OPENROAD) flow/unit_cells.tcl 2>&1 | tee $(FLOW_LOGS)/1_unit_cells.log | sed -n '/^Unit/,$$p'

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/floorplan.tcl flow/notch_keepout.tcl flow/scan.tcl flow/grid.tcl flow/pins.tcl $(KIT_SCRIPTS) $(SETTINGS)/floorplan.vars
	$(STAGE_ENV) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_floorplan.log > /dev/null
	tail -n 14 $(FLOW_REPORTS)/floorplan.txt

$(PLACE_DB): $(FLOORPLAN_DB) flow/place.tcl flow/scan.tcl $(FLOW_SDC) $(KIT_SCRIPTS) $(SETTINGS)/place.vars
	$(STAGE_ENV) $(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_place.log > /dev/null
	cat $(FLOW_REPORTS)/place.txt

$(DPLACE_DB): $(PLACE_DB) flow/dplace.tcl flow/repair.tcl $(FLOW_SDC) $(KIT_SCRIPTS)
	$(STAGE_ENV) $(OPENROAD) flow/dplace.tcl 2>&1 | tee $(FLOW_LOGS)/4_dplace.log > /dev/null
	cat $(FLOW_REPORTS)/dplace.txt

$(CTS_DB): $(DPLACE_DB) flow/cts.tcl flow/clock.tcl flow/repair.tcl $(FLOW_SDC) $(KIT_SCRIPTS) $(SETTINGS)/cts.vars
	$(STAGE_ENV) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/5_cts.log > /dev/null
	cat $(FLOW_REPORTS)/cts.txt

$(GRT_DB): $(CTS_DB) flow/grt_refine.tcl flow/grt.tcl flow/clock.tcl flow/repair.tcl $(FLOW_SDC) $(KIT_SCRIPTS) $(SETTINGS)/grt.vars
	$(STAGE_ENV) $(OPENROAD) flow/grt_refine.tcl 2>&1 | tee $(FLOW_LOGS)/6_grt_refine.log > /dev/null
	$(STAGE_ENV) $(OPENROAD) flow/grt.tcl 2>&1 | tee $(FLOW_LOGS)/6_grt.log > /dev/null
	cat $(FLOW_REPORTS)/grt.txt

$(ROUTE_DB): $(GRT_DB) flow/route.tcl flow/repair.tcl $(FLOW_SDC) $(KIT_SCRIPTS) $(SETTINGS)/route.vars
	$(STAGE_ENV) $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_LOGS)/7_route.log > /dev/null
	cat $(FLOW_REPORTS)/route.txt $(FLOW_REPORTS)/route_timing.txt

$(ECO_DB): $(ROUTE_DB) flow/eco.tcl flow/hold_trim.tcl flow/long_nets.tcl flow/clock.tcl flow/repair.tcl $(FLOW_SDC) $(KIT_SCRIPTS) $(SETTINGS)/eco.vars
	$(STAGE_ENV) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(FLOW_LOGS)/8_eco.log > /dev/null
	cat $(FLOW_REPORTS)/eco.txt

$(DETOUR_DB): $(ECO_DB) flow/detour.tcl flow/detours.tcl flow/port_clock.tcl flow/hold_trim.tcl flow/enables.tcl flow/leakage.tcl flow/final_timing.tcl flow/clock.tcl flow/repair.tcl $(FLOW_SDC) $(KIT_SCRIPTS) $(SETTINGS)/detour.vars
	rm -f $(FLOW_REPORTS)/detours_access.txt $(FLOW_RESULTS)/8_leaves.odb $(FLOW_RESULTS)/8_leaves.spef
	DETOUR_STEPS=clock $(STAGE_ENV) $(OPENROAD) flow/detour.tcl > $(FLOW_LOGS)/8_leaves.log 2>&1
	cat $(FLOW_REPORTS)/leaves.txt
	for run in 1 2 3 4 5; do \
	    DETOUR_STEPS=all $(STAGE_ENV) $(OPENROAD) flow/detour.tcl > $(FLOW_LOGS)/8_detours_$$run.log 2>&1; status=$$?; \
	    [ $$status -eq 3 ] || break; \
	done; \
	cat $(FLOW_REPORTS)/detours.txt; \
	[ $$status -eq 0 ]

$(FINAL_DB): $(DETOUR_DB) flow/finish.tcl flow/leakage.tcl flow/final_timing.tcl flow/clock.tcl flow/repair.tcl $(FLOW_SDC) $(KIT_SCRIPTS) $(SETTINGS)/final.vars
	$(STAGE_ENV) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_LOGS)/9_final.log > /dev/null

# The layer map's LEF paths count from the DEF's folder
KLAYOUT_LYT := $(FLOW_RESULTS)/klayout.lyt
$(KLAYOUT_LYT): $(KIT_SCRIPTS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $@ \
	    --lef-files $(KIT_LEFS) --reference-dir $(FLOW_RESULTS)

$(FINAL_GDS): $(FINAL_DB) $(KLAYOUT_LYT)
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(call design_field,.top) \
	    -rd in_def=$(FLOW_RESULTS)/9_final.def \
	    -rd in_files="$(KIT_GDS)" -rd seal_file="" \
	    -rd out_file=$(FLOW_RESULTS)/9_final.partial.gds -rd tech_file=$(KLAYOUT_LYT) -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/9_gds.log > /dev/null
	mv $(FLOW_RESULTS)/9_final.partial.gds $@

# Hand-off views: timing by corner and mode, abstract, netlist, chains, GDS
.PHONY: views-check views-check-self-test unit-image
VIEW_DIR := $(FLOW_BUILD)/views
views: $(FINAL_GDS) flow/views.tcl flow/views_abstract.tcl flow/scan.tcl $(KIT_SCRIPTS) $(FLOW_SDC) $(SHIFT_SDC)
	rm -rf $(VIEW_DIR)
	mkdir -p $(VIEW_DIR)
	for part in model func shift; do \
	    for corner in SS TT FF; do \
	        $(STAGE_ENV) VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner VIEW_PART=$$part $(OPENROAD) flow/views.tcl \
	            > $(FLOW_LOGS)/views_$${corner}_$$part.log 2>&1 || exit 1; \
	    done; \
	done
	$(STAGE_ENV) VIEW_DIR=$(VIEW_DIR) $(OPENROAD) flow/views_abstract.tcl 2>&1 | tee $(FLOW_LOGS)/views_abstract.log | grep -A9 '^Views: chains'
	ls $(VIEW_DIR)

views-check:
	scripts/views_check.sh $(VIEW_DIR)

views-check-self-test:
	scripts/views_check.sh --self-test $(VIEW_DIR)

# IMAGE_DB=4_dplace.odb draws the placed database
unit-image: $(FINAL_DB) flow/unit_image.tcl
	$(STAGE_ENV) $(OPENROAD) flow/unit_image.tcl > $(FLOW_LOGS)/unit_image.log 2>&1
	ls $(FLOW_REPORTS)/units.png

flow-check: $(PLACE_DB)
	$(STAGE_ENV) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log | grep -E '^(PASS|FAIL|N/A|CHECK)'

# IMAGE_DB=2_floorplan.odb draws another stage
flow-image: $(DPLACE_DB)
	$(STAGE_ENV) openroad -no_init -exit flow/image.tcl > $(FLOW_LOGS)/image.log 2>&1
	ls $(FLOW_REPORTS)/*.png

# Metal layers of the routed GDS
gds-image: $(FINAL_GDS) flow/gds_image.py
	klayout -zz -rd gds=$(FINAL_GDS) -rd out=$(FLOW_REPORTS)/9_final.png -rd width=1600 -r flow/gds_image.py
	ls $(FLOW_REPORTS)/9_final.png

clean-flow:
	rm -rf $(FLOW_BUILD)

# ------------------------------------------------------------------
# Model, cases and own checks
# ------------------------------------------------------------------
.PHONY: model-check cases cases-check xcheck scan-shift scan-shift-self-test own-figures own-figures-self-test power-windows signoff

model-check:
	python3 model/kerava_model.py --self-check

cases:
	python3 model/make_cases.py

# The committed case files must equal what their generator writes
cases-check:
	python3 model/make_cases.py --out build/cases_check > /dev/null
	diff -r build/cases_check tests/cases

xcheck:
	scripts/reset_xcheck.sh

own-figures: $(FINAL_DB)
	FLOW_BUILD=$(FLOW_BUILD) scripts/own_figures.sh

own-figures-self-test: $(FINAL_DB)
	FLOW_BUILD=$(FLOW_BUILD) scripts/own_figures_self_test.sh

power-windows: $(FINAL_DB)
	scripts/power_windows.sh

# ------------------------------------------------------------------
# Sign-off: every result to GDS, the sign-off run and the own scripts
# ------------------------------------------------------------------
SIGNOFF_JOBS ?= 8
# Extra options of the sign-off run, such as --record or --release. The
# command refuses both in one run: the record is written by a run of its own.
SIGNOFF_ARGS ?=

# The own scripts run whatever the sign-off's verdict; the target fails if
# either fails. (Until commit 5849656 a failing sign-off run stopped the
# recipe before them, as in the clean run r1.)
# The own scripts read the final database and the views, not the sign-off's
# reports, so they run beside the sign-off; each keeps its log in build/own_logs/.
signoff: $(FINAL_GDS) views
	status=0; rm -rf build/own_logs; mkdir -p build/own_logs; \
	( for target in own-figures scan-shift xcheck power-windows views-check; do \
	    $(MAKE) --no-print-directory $$target > build/own_logs/$$target.log 2>&1 \
	        || echo $$target >> build/own_logs/failed; \
	  done ) & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/full 2>&1 \
	    | tee build/signoff_full.log || status=1; \
	wait $$own; \
	for target in own-figures scan-shift xcheck power-windows views-check; do \
	    echo "== $$target"; cat build/own_logs/$$target.log; \
	done; \
	if [ -s build/own_logs/failed ]; then echo "own scripts failed: $$(tr '\n' ' ' < build/own_logs/failed)"; status=1; fi; \
	tail -n 1 build/signoff_full.log; \
	tail -n 1 build/signoff_full.log | grep -q 'SIGNOFF PASS' || status=1; \
	exit $$status

# Another netlist with SCAN_NETLIST=file
SCAN_NETLIST ?= $(FLOW_RESULTS)/9_final.v

scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST)

scan-shift-self-test:
	scripts/scan_shift.sh --self-test $(SCAN_NETLIST)

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------
.PHONY: ci ci-function ci-flow ci-early

SIGNOFF_CONFIG := signoff/kerava_stbc.toml

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out build/signoff/ci_function

ci-flow: place flow-check

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DB) -j 4 --out build/signoff/ci_early

# The function checks and the flow run side by side on a machine of 15 cores.
ci:
	$(MAKE) model-check
	$(MAKE) cases-check
	$(MAKE) xcheck
	$(MAKE) -j 2 ci-function ci-early NUM_CORES=8
	@echo "ci: 6 passed, 0 failed"
