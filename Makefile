# ====================================================================
# Makefile   Kerikeri-LLR flow from RTL to GDS
# ====================================================================

SHELL     := /bin/bash
FLOW_HOME ?= /opt/orfs/flow

include flow/config.mk

BUILD     ?= build/flow
RTL_FILES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))

NETLIST      := $(BUILD)/synth/$(TOP).v
SCAN_DB      := $(BUILD)/scan/$(TOP).odb
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PLACE_DB     := $(BUILD)/place/$(TOP).odb
STITCH_DB    := $(BUILD)/stitch/$(TOP).odb
CTS_DB       := $(BUILD)/cts/$(TOP).odb
ROUTE_DB     := $(BUILD)/route/$(TOP).odb
ECO_DB       := $(BUILD)/eco/$(TOP).odb
ECO_VT_DB    := $(BUILD)/eco_vt/$(TOP).odb
ECO_WIRE_DB  := $(BUILD)/eco_wire/$(TOP).odb
FINAL_DB     := $(BUILD)/final/$(TOP).odb
FINAL_GDS    := $(BUILD)/final/$(TOP).gds

OPENROAD  := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(THREADS)
YOSYS     := yosys

# Settings reach the Tcl scripts as environment variables
FLOORPLAN_SETTINGS := DIE_WIDTH CORE_UTILIZATION ASPECT_RATIO CORE_MARGIN MACRO_HALO PDN_MACRO_HALO TAP_CELL TAP_DISTANCE \
                      BANK_CHANNEL MAPPER_BAND FIFO_GAP TABLE_GAP CHANNEL_DENSITY \
                      PIN_LAYER_HORIZONTAL PIN_LAYER_VERTICAL PIN_DEPTH WEST_PIN_PITCH \
                      EAST_PIN_PITCH NORTH_PIN_PITCH SOUTH_PIN_PITCH M5_STRAP_PITCH \
                      M6_STRAP_PITCH M7_STRAP_PITCH M8_STRAP_PITCH M9_STRAP_PITCH CORRIDOR_COUNT MIN_ROUTING_LAYER MIN_CLOCK_LAYER MAX_ROUTING_LAYER
PLACE_SETTINGS     := SDC SHIFT_SDC PLACE_DENSITY PLACE_CORNERS SETUP_MARGIN_PS
CTS_SETTINGS       := CTS_CORNERS CLOCK_PORTS CLOCK_WIRE_LAYER CLOCK_BUFFERS CLOCK_ROOT_BUFFER \
                      CLOCK_CLUSTER_SIZE CLOCK_LEAF_BUFFER CLOCK_TREE_SPLITS CLOCK_TREE_CUT CLOCK_TREE_ROOT CLOCK_TAP_REGISTERS \
                      CLOCK_TREE_BUFFER CLOCK_TAP_BUFFER CLOCK_GATE_CELL CLOCK_GATE_MIN_REGISTERS \
                      CORE_CLUSTER_SIZE CORE_LEAF_BUFFER CLOCK_BALANCE_CELL CLOCK_BALANCE_SKEW_PS \
                      CLOCK_BALANCE_STEP_PS CLOCK_BALANCE_ROUNDS CLOCK_BALANCE_ROUTE_ITERATIONS CLOCK_MUX_CELL \
                      SLVT_CELLS HOLD_CELLS HOLD_MARGIN_PS \
                      PORT_BUFFER SCAN_CLOCK_PORT CLOCK_MUX_SCAN_PIN SCAN_CLOCK_DELAY_BUFFER SCAN_CLOCK_DELAY_LIMIT
ROUTE_SETTINGS     := ROUTE_LAYER_ADJUSTMENTS ROUTE_CORNERS RCX_RULES
ECO_WIRE_SETTINGS  := SCAN_CLOCK_PORT_BUFFER SLEW_BUFFER ECO_ROUTE_NEIGHBOUR_UM ECO_WIRE_ROUNDS
ECO_VT_SETTINGS    := ECO_VT_SETUP_MARGIN_PS ECO_VT_ROUNDS ECO_VT_PORT_SKEW_PS
FINAL_SETTINGS     := FILL_CELLS KLAYOUT_TECH CELL_GDS GDS_ALLOW_EMPTY

export FLOW_HOME PLATFORM_DIR TOP TOP_PARAMS THREADS BUILD CLOCK_PERIOD_PS ABC_DELAY_PS \
       TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS SITE LIBS_SS LIBS_TT LIBS_FF \
       SYNTH_UNITS SYNTH_COMB_LIBS SYNTH_DFF_LIB DONT_USE_CELLS \
       TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS \
       SCAN_ENABLE_PORT SCAN_TIE_GROUP $(FLOORPLAN_SETTINGS) $(PLACE_SETTINGS)
export RTL_FILES $(CTS_SETTINGS) $(ROUTE_SETTINGS) $(FINAL_SETTINGS) $(ECO_VT_SETTINGS) $(ECO_WIRE_SETTINGS)

.DELETE_ON_ERROR:
.PHONY: all ci synth scan floorplan place stitch cts route eco eco_vt eco_wire final check_floorplan signoff-early bench lane-test ingress-test \
        clean-flow openroad-script FORCE

all: place check_floorplan signoff-early

# Continuous integration: sources, bench and mutants, the lane test,
# then the flow through placement with its own floorplan check and the
# early sign-off. Every step runs, and the last line counts them.
CI_STEPS := bench lane-test ingress-test reset-sim place check_floorplan check_resets check_vt check_scan signoff-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

synth:     $(NETLIST)
scan:      $(SCAN_DB)
floorplan: $(FLOORPLAN_DB)
place:     $(PLACE_DB)
cts:       $(CTS_DB)
route:     $(ROUTE_DB)
eco:       $(ECO_DB)
eco_vt:    $(ECO_VT_DB)
eco_wire:  $(ECO_WIRE_DB)
final:     $(FINAL_GDS)

# ------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------

# A stage reruns when the hash of its inputs or settings changes, never
# for a date alone. The stamp is rewritten only when its content moves.
# The new stamp has a name of its own in each shell, since the release's
# checks and the ECO's stages run in two makes that test the same stamps.
define stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { sha256sum $(1); echo "$(2)"; } > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@D): inputs changed"; fi
endef

# Runs one tool with its log and elapsed time in the stage folder
define run
	@echo "$(@D): running $(2)"
	@start=$$(date +%s); \
	if ! $(1) > $(@D)/$(2).log 2>&1; then tail -30 $(@D)/$(2).log; exit 1; fi; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(@D)/$(2).time; cat $(@D)/$(2).time
endef

TOOLS := $(shell yosys -V) openroad $(shell openroad -version 2>/dev/null)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(BUILD)/synth/inputs.sha256: FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/lib/count_cells.tcl,\
	  $(TOOLS) $(TOP_PARAMS) $(CLOCK_PERIOD_PS) $(ABC_DELAY_PS) $(SYNTH_UNITS) $(SYNTH_COMB_LIBS) $(SYNTH_DFF_LIB) \
	  $(DONT_USE_CELLS) $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT) $(MIN_BUF_CELL_AND_PORTS))

$(NETLIST): $(BUILD)/synth/inputs.sha256
	$(call run,env STAGE_DIR=$(@D) SYNTH_KIT_LIBS="$(LIBS_SS)" $(YOSYS) -c flow/synth.tcl,synth)

# ------------------------------------------------------------------
# Scan flop swap
# ------------------------------------------------------------------

$(BUILD)/scan/inputs.sha256: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/scan.tcl flow/lib/common.tcl,\
	  $(TOOLS) $(SCAN_ENABLE_PORT) $(SCAN_TIE_GROUP) $(TIELO_CELL_AND_PORT))

$(SCAN_DB): $(BUILD)/scan/inputs.sha256
	$(call run,$(OPENROAD) flow/scan.tcl,scan)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/lib/common.tcl

$(BUILD)/floorplan/inputs.sha256: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) $(FLOORPLAN_SCRIPTS),\
	  $(TOOLS) $(foreach setting,$(FLOORPLAN_SETTINGS),$(setting)=$($(setting))))

$(FLOORPLAN_DB): $(BUILD)/floorplan/inputs.sha256
	$(call run,$(OPENROAD) flow/floorplan.tcl,floorplan)

# ------------------------------------------------------------------
# Global placement and repair
# ------------------------------------------------------------------

$(BUILD)/place/inputs.sha256: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) $(SDC) flow/place.tcl flow/lib/common.tcl,\
	  $(TOOLS) $(foreach setting,$(PLACE_SETTINGS),$(setting)=$($(setting))))

$(PLACE_DB): $(BUILD)/place/inputs.sha256
	$(call run,$(OPENROAD) flow/place.tcl,place)

# ------------------------------------------------------------------
# Clock tree and post-tree repair
# ------------------------------------------------------------------

$(BUILD)/cts/inputs.sha256: $(STITCH_DB) FORCE
	$(call stamp,$(STITCH_DB) $(SDC) $(SHIFT_SDC) flow/cts.tcl flow/hold_shift.tcl flow/lib/common.tcl flow/lib/timing.tcl flow/lib/clocks.tcl \
	  flow/lib/scan_trace.tcl flow/lib/scan_order.tcl,\
	  $(TOOLS) $(foreach setting,$(PLACE_SETTINGS) $(CTS_SETTINGS) ROUTE_LAYER_ADJUSTMENTS SCAN_CHAIN_COUNT,$(setting)=$($(setting))))

# Hold in shift is repaired in a session of its own after the
# functional repair
$(CTS_DB): $(BUILD)/cts/inputs.sha256
	$(call run,$(OPENROAD) flow/cts.tcl,cts)
	$(call run,env HOLD_STAGE=cts $(OPENROAD) flow/hold_shift.tcl,hold_shift)

# ------------------------------------------------------------------
# Global and detailed routing
# ------------------------------------------------------------------

$(BUILD)/route/inputs.sha256: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) $(SDC) flow/route.tcl flow/lib/common.tcl flow/lib/timing.tcl flow/lib/clocks.tcl,\
	  $(TOOLS) $(foreach setting,$(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS),$(setting)=$($(setting))))

$(ROUTE_DB): $(BUILD)/route/inputs.sha256
	$(call run,$(OPENROAD) flow/route.tcl,route)

# ------------------------------------------------------------------
# Timing repair on the routed database
# ------------------------------------------------------------------

$(BUILD)/eco/inputs.sha256: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) $(SDC) $(SHIFT_SDC) flow/eco.tcl flow/hold_shift.tcl flow/eco_route.tcl flow/lib/common.tcl flow/lib/timing.tcl,\
	  $(TOOLS) $(foreach setting,$(PLACE_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS),$(setting)=$($(setting))))

$(ECO_DB): $(BUILD)/eco/inputs.sha256
	$(call run,$(OPENROAD) flow/eco.tcl,eco)
	$(call run,env HOLD_STAGE=eco $(OPENROAD) flow/hold_shift.tcl,hold_shift)
	$(call run,$(OPENROAD) flow/eco_route.tcl,eco_route)

# ------------------------------------------------------------------
# Threshold-voltage swaps on the routed database
# ------------------------------------------------------------------

# Cells swap to a twin of another threshold voltage, which keeps every
# wire: clock-branch buffers above late port registers (a session at SS
# alone), logic on the last setup misses, drivers of slew misses, and
# logic on hold misses to the slower RVT twin
$(BUILD)/eco_vt/inputs.sha256: $(ECO_DB) FORCE
	$(call stamp,$(ECO_DB) $(BUILD)/eco/$(TOP).spef $(SDC) flow/eco_vt_skew.tcl flow/eco_vt.tcl flow/lib/common.tcl flow/lib/timing.tcl flow/lib/ports.tcl flow/lib/eco.tcl,\
	  $(TOOLS) $(foreach setting,$(ROUTE_SETTINGS) $(ECO_VT_SETTINGS),$(setting)=$($(setting))))

$(ECO_VT_DB): $(BUILD)/eco_vt/inputs.sha256
	$(call run,$(OPENROAD) flow/eco_vt_skew.tcl,eco_vt_skew)
	$(call run,$(OPENROAD) flow/eco_vt.tcl,eco_vt)

# ------------------------------------------------------------------
# Buffers on the routed database
# ------------------------------------------------------------------

# The test clock port's net and the nets that the swaps left over their
# slew limit get a buffer, and only their nets are routed again
$(BUILD)/eco_wire/inputs.sha256: $(ECO_VT_DB) FORCE
	$(call stamp,$(ECO_VT_DB) $(BUILD)/eco/$(TOP).spef $(SDC) flow/eco_wire.tcl flow/extract.tcl flow/lib/common.tcl flow/lib/timing.tcl flow/lib/eco.tcl,\
	  $(TOOLS) $(foreach setting,$(ROUTE_SETTINGS) $(ECO_WIRE_SETTINGS),$(setting)=$($(setting))))

$(ECO_WIRE_DB): $(BUILD)/eco_wire/inputs.sha256
	$(call run,$(OPENROAD) flow/eco_wire.tcl,eco_wire)

$(BUILD)/eco_wire/$(TOP).spef: $(ECO_WIRE_DB) ;

# ------------------------------------------------------------------
# Fill, final views and GDS
# ------------------------------------------------------------------

$(BUILD)/final/inputs.sha256: $(ECO_WIRE_DB) FORCE
	$(call stamp,$(ECO_WIRE_DB) flow/final.tcl flow/stream.py flow/lib/common.tcl,\
	  $(TOOLS) $(shell klayout -v) $(foreach setting,$(FINAL_SETTINGS),$(setting)=$($(setting))))

$(FINAL_DB): $(BUILD)/final/inputs.sha256
	$(call run,$(OPENROAD) flow/final.tcl,final)

$(FINAL_GDS): $(FINAL_DB)
	$(call run,klayout -b -r flow/stream.py -rd top=$(TOP) -rd def_file=$(BUILD)/final/$(TOP).def \
	  -rd gds_file=$@,stream)

# ------------------------------------------------------------------
# Floorplan check and early sign-off
# ------------------------------------------------------------------

# Checks on a database, the placed one unless CHECK_DB names another.
# The log is written beside the database.
CHECK_DB ?= $(PLACE_DB)

check_floorplan: $(CHECK_DB)
	@log=$(dir $(CHECK_DB))$@.log; \
	env CHECK_DB=$(CHECK_DB) $(OPENROAD) flow/$@.tcl > $$log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|info|$@)' $$log; \
	if [ $$status -ne 0 ]; then tail -5 $$log; fi; exit $$status

# The early run reads the stitched database, so the scan ports are
# driven and the shift mode's paths are judged
signoff-early: $(STITCH_DB)
	signoff run signoff/$(TOP).toml --early $(STITCH_DB) --out build/signoff-early

BENCH_CHECKS ?= lock,design,bench,coverage,mutants

bench:
	signoff run signoff/$(TOP).toml --only $(BENCH_CHECKS) -j $(THREADS)

lane-test:
	BUILD=build tests/run_lane_test.sh

ingress-test:
	BUILD=build tests/run_ingress_test.sh

clean-flow:
	rm -rf $(BUILD)

# A Tcl script of one's own in OpenROAD with the flow's settings:
# Pictures of the final database for the run record in runs/
.PHONY: layout-image
layout-image: $(FINAL_DB)
	env CHECK_DB=$< IMAGE_DIR=runs $(OPENROAD) flow/layout_image.tcl

# Trial, not a stage: delay the early core_clk subtrees of a database
# while hold and setup slack allow, legalize, and report the spread and
# slacks (record of the tree rework, section 4). Nothing is routed.
TRIAL_DB          ?= $(ECO_WIRE_DB)
TRIAL_SPEF        ?= $(BUILD)/eco_wire/$(TOP).spef
BALANCE_SKEW_PS   ?= 70
BALANCE_MARGIN_PS ?= 8
BALANCE_STEP_PS   ?= 15
BALANCE_CELL      ?= BUFx2_ASAP7_75t_R
.PHONY: balance-trial
balance-trial: $(TRIAL_DB)
	@mkdir -p $(BUILD)/trials
	env TRIAL_DB=$< TRIAL_SPEF=$(TRIAL_SPEF) TRIAL_OUT=$(BUILD)/trials/balance.odb \
	  BALANCE_SKEW_PS=$(BALANCE_SKEW_PS) BALANCE_MARGIN_PS=$(BALANCE_MARGIN_PS) \
	  BALANCE_STEP_PS=$(BALANCE_STEP_PS) BALANCE_CELL=$(BALANCE_CELL) \
	  $(OPENROAD) flow/trials/balance_trial.tcl > $(BUILD)/trials/balance.log 2>&1 || { tail -20 $(BUILD)/trials/balance.log; exit 1; }
	@grep -E '^(balance_trial:|SS |FF )' $(BUILD)/trials/balance.log

# make openroad-script SCRIPT=path/to/script.tcl
openroad-script:
	$(OPENROAD) $(SCRIPT)

# ------------------------------------------------------------------
# IR-drop feed points
# ------------------------------------------------------------------

# The controller's bumps feed each rail every 50 um on the M9 straps.
# The points follow the floorplan and are written into the sign-off
# configuration's included file.
FEED_POINT_PITCH   := 50
POWER_SOURCES_FILE := signoff/$(TOP).power.toml

.PHONY: power-sources

power-sources: $(FLOORPLAN_DB)
	env FEED_POINT_PITCH=$(FEED_POINT_PITCH) POWER_SOURCES_FILE=$(POWER_SOURCES_FILE) \
	  $(OPENROAD) flow/power_sources.tcl > $(BUILD)/floorplan/power_sources.log 2>&1 || \
	  { tail -5 $(BUILD)/floorplan/power_sources.log; exit 1; }
	grep '^power_sources' $(BUILD)/floorplan/power_sources.log

# ------------------------------------------------------------------
# Reset and flavour checks
# ------------------------------------------------------------------

.PHONY: reset-sim reset-sim-netlist check_resets check_vt

# Four-state reset simulation of the RTL, or of the synthesized netlist
reset-sim:
	BUILD=build tests/reset_sim/run.sh

reset-sim-netlist: $(NETLIST)
	BUILD=build NETLIST=$(NETLIST) tests/reset_sim/run.sh

RESET_PIN_SCOPES ?=

check_resets check_vt: $(CHECK_DB)
	@log=$(dir $(CHECK_DB))$@.log; \
	env CHECK_DB=$(CHECK_DB) RESET_PIN_SCOPES=$(RESET_PIN_SCOPES) $(OPENROAD) flow/$@.tcl > $$log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|info|$@)' $$log; \
	if [ $$status -ne 0 ]; then tail -5 $$log; fi; exit $$status

# ------------------------------------------------------------------
# Clock tree, hold buffer and routing checks
# ------------------------------------------------------------------

.PHONY: check_clocks check_hold_buffers check_routing

# These take the database of their own stage unless CHECK_DB is given,
# and the recipes name it $<. CHECK_SPEF, read by check_clocks, replaces
# the placement estimate.
stage_db = $(if $(filter file,$(origin CHECK_DB)),$(1),$(CHECK_DB))

check_hold_buffers: $(call stage_db,$(CTS_DB))
check_routing:      $(call stage_db,$(ROUTE_DB))

check_hold_buffers check_routing:
	@log=$(dir $<)$@.log; \
	env CHECK_DB=$< $(OPENROAD) flow/$@.tcl > $$log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|info|$@)' $$log; \
	if [ $$status -ne 0 ]; then tail -5 $$log; fi; exit $$status

# One session a corner, since OpenSTA can mix the clock latencies of
# corners loaded together
CLOCK_CHECK_CORNERS ?= SS TT FF

check_clocks: $(call stage_db,$(CTS_DB))
	@log=$(dir $<)$@.log; failed=; : > $$log; \
	for corner in $(CLOCK_CHECK_CORNERS); do \
	  env CHECK_DB=$< CHECK_CORNER=$$corner $(OPENROAD) flow/$@.tcl >> $$log 2>&1 || failed="$$failed $$corner"; \
	done; \
	grep -E '^(PASS|FAIL|info|$@)' $$log; \
	if [ -n "$$failed" ]; then grep -E '^(Error|\[ERROR)' $$log; echo "$@: FAIL at$$failed" | tee -a $$log; exit 1; fi; \
	echo "$@: PASS" | tee -a $$log

# Clock latency to the port registers of each port group at SS, TT and
# FF, and the hold slack of each input group, for the controller top's
# balancing. It reads the extracted parasitics (CHECK_SPEF).
.PHONY: port-latency
port-latency: $(call stage_db,$(FINAL_DB))
	@log=$(dir $<)$@.log; failed=; : > $$log; \
	for corner in $(CLOCK_CHECK_CORNERS); do \
	  env CHECK_DB=$< CHECK_CORNER=$$corner $(OPENROAD) flow/port_latency.tcl >> $$log 2>&1 || failed="$$failed $$corner"; \
	done; \
	grep -E '^(PASS|FAIL|info|port_latency)' $$log; \
	if [ -n "$$failed" ]; then grep -E '^(Error|\[ERROR)' $$log; echo "$@: FAIL at$$failed" | tee -a $$log; exit 1; fi; \
	echo "$@: PASS" | tee -a $$log

# ------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------

STITCH_SETTINGS := SCAN_ENABLE_PORT SCAN_CHAIN_COUNT SCAN_LOCKUP_CELL SCAN_DOMAIN_ORDER SCAN_BAND_HEIGHT
export $(STITCH_SETTINGS)

.PHONY: stitch check_scan scan-shift

stitch: $(STITCH_DB)

$(BUILD)/stitch/inputs.sha256: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) flow/scan_stitch.tcl flow/lib/common.tcl flow/lib/scan_trace.tcl,\
	  $(TOOLS) $(foreach setting,$(STITCH_SETTINGS),$(setting)=$($(setting))))

$(STITCH_DB): $(BUILD)/stitch/inputs.sha256
	$(call run,env PLACED_DB=$(PLACE_DB) $(OPENROAD) flow/scan_stitch.tcl,stitch)

# The chains of the stitched database, or of a later one named by
# SCAN_CHECK_DB and SCAN_NETLIST with the tree stage's chain list
# (SCAN_CHAIN_LIST), since the tree stage orders the chains again
SCAN_CHECK_DB   ?= $(STITCH_DB)
SCAN_NETLIST    ?= $(BUILD)/stitch/$(TOP).v
SCAN_CHAIN_LIST ?= $(BUILD)/stitch/scan_chains.txt

check_scan: $(SCAN_CHECK_DB)
	@log=$(dir $(SCAN_CHECK_DB))check_scan.log; \
	env CHECK_DB=$(SCAN_CHECK_DB) SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) \
	  $(OPENROAD) flow/check_scan.tcl > $$log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL|info|check_scan)' $$log; \
	if [ $$status -ne 0 ]; then tail -5 $$log; fi; exit $$status

scan-shift: $(SCAN_CHECK_DB)
	tests/scan_shift/run_scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) \
	  $(dir $(SCAN_CHECK_DB))scan_shift

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The level is built to GDS, the sign-off command judges both modes at
# every corner, and the project's own checks run on the final database
# and netlist. Every step runs, and the last line counts them.
FINAL_CHECKS := CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(BUILD)/eco_wire/$(TOP).spef \
                SCAN_CHECK_DB=$(FINAL_DB) SCAN_NETLIST=$(BUILD)/final/$(TOP).v SCAN_CHAIN_LIST=$(BUILD)/cts/scan_chains.txt
SIGNOFF_STEPS := signoff-run views check_timing_model check_floorplan check_clocks port-latency check_hold_buffers check_routing check_vt \
                 check_resets check_scan scan-shift reset-sim-final

.PHONY: signoff signoff-release signoff-run reset-sim-final steps

# Once the release database is built, the ECO's stages run beside the
# release's checks on its database. The detailed router holds about
# 32 GB, and a sign-off command beside it was killed for memory in run
# 26b, so the two sign-off commands wait for the ECO's database and then
# run one after the other, beside the release's simulations and the
# ECO's project checks. The abstracts are compared at the end.
RELEASE_DB_STEPS  := $(filter-out signoff-run scan-shift reset-sim-final,$(SIGNOFF_STEPS))
RELEASE_SIM_STEPS := scan-shift reset-sim-final

signoff: $(FINAL_GDS) power-sources
	@echo "signoff: logs build/signoff-release.log, build/signoff-eco1.log, build/signoff-commands.log"; \
	$(MAKE) --no-print-directory eco1-final > build/signoff-eco1-build.log 2>&1 & eco_build=$$!; \
	$(MAKE) --no-print-directory steps LABEL=signoff-release STEPS="$(RELEASE_DB_STEPS)" STEP_ARGS="$(FINAL_CHECKS)" \
	  > build/signoff-release.log 2>&1; release_db=$$?; \
	wait $$eco_build; eco_build=$$?; \
	$(MAKE) --no-print-directory steps LABEL=signoff-commands STEPS="signoff-run signoff-run-eco1" \
	  > build/signoff-commands.log 2>&1 & commands=$$!; \
	$(MAKE) --no-print-directory steps LABEL=signoff-release-sim STEPS="$(RELEASE_SIM_STEPS)" STEP_ARGS="$(FINAL_CHECKS)" \
	  >> build/signoff-release.log 2>&1; release_sim=$$?; \
	$(MAKE) --no-print-directory steps LABEL=signoff-eco1 STEPS="$(ECO1_STEPS)" STEP_ARGS="$(ECO1_CHECKS)" \
	  > build/signoff-eco1.log 2>&1; eco=$$?; \
	wait $$commands; commands=$$?; \
	$(MAKE) --no-print-directory abstract-compare; compare=$$?; \
	grep -hE '^signoff-[a-z0-9-]+: [0-9]+ passed|^SIGNOFF ' build/signoff-release.log build/signoff-eco1.log build/signoff-commands.log; \
	echo "signoff: ECO build $$eco_build, release checks $$release_db and $$release_sim, revision 2 checks $$eco, sign-off commands $$commands, abstracts $$compare"; \
	test $$eco_build -eq 0 -a $$release_db -eq 0 -a $$release_sim -eq 0 -a $$eco -eq 0 -a $$commands -eq 0 -a $$compare -eq 0

signoff-release: $(FINAL_GDS) power-sources
	@$(MAKE) --no-print-directory steps LABEL=signoff-release STEPS="$(SIGNOFF_STEPS)" STEP_ARGS="$(FINAL_CHECKS)"

# Runs each of STEPS with STEP_ARGS, goes on past a failure, and counts
steps:
	@passed=0; failed=0; \
	for step in $(STEPS); do \
	  echo "$(LABEL): $$step"; \
	  if $(MAKE) --no-print-directory $$step $(STEP_ARGS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$(LABEL): $$step failed"; fi; \
	done; \
	echo "$(LABEL): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGNOFF_ARGS=--record renews runs/signoff.csv
SIGNOFF_ARGS ?=

signoff-run: $(FINAL_GDS)
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS)

reset-sim-final: $(FINAL_GDS)
	BUILD=$(BUILD)/final NETLIST=$(BUILD)/final/$(TOP).v tests/reset_sim/run.sh

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Views of the final database for the controller top: GDS, DEF and
# database as built, an abstract, netlists with and without fillers and
# taps, the extracted parasitics, a Liberty model for each corner and
# mode, and the constraints of both modes at the ports. VIEWS_DB and
# VIEWS_SPEF may name another routed database and its parasitics, and
# the GDS and DEF are then taken from beside that database.
VIEWS_DB    ?= $(FINAL_DB)
VIEWS_SPEF  ?= $(BUILD)/eco_wire/$(TOP).spef
VIEWS_DIR   ?= $(BUILD)/views
MODEL_CASES ?= SS_func TT_func FF_func SS_shift FF_shift

VIEW_MODELS := $(foreach case,$(MODEL_CASES),$(VIEWS_DIR)/$(TOP)_$(case).lib)
VIEW_SDCS   := $(VIEWS_DIR)/$(TOP)_func.sdc $(VIEWS_DIR)/$(TOP)_shift.sdc
VIEW_CONSTRAINTS ?= constraints
VIEW_COPIES := $(foreach kind,odb def gds spef,$(VIEWS_DIR)/$(TOP).$(kind))

STA := sta -no_init -no_splash -exit -threads $(THREADS)

export VIEWS_DB VIEWS_SPEF VIEWS_DIR

.PHONY: views check_timing_model pin-table

views: $(VIEW_COPIES) $(VIEWS_DIR)/$(TOP).lef $(VIEW_MODELS) $(VIEW_SDCS)
	@ls -l $(VIEWS_DIR) | grep -v logs

# The DEF and the parasitics are written beside their stage's database
$(BUILD)/final/$(TOP).def: $(FINAL_DB) ;
$(BUILD)/eco/$(TOP).spef: $(ECO_DB) ;

$(VIEWS_DIR)/$(TOP).odb:  $(VIEWS_DB)
$(VIEWS_DIR)/$(TOP).def:  $(dir $(VIEWS_DB))$(TOP).def
$(VIEWS_DIR)/$(TOP).gds:  $(dir $(VIEWS_DB))$(TOP).gds
$(VIEWS_DIR)/$(TOP).spef: $(VIEWS_SPEF)

$(VIEW_COPIES):
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_%.sdc: $(VIEW_CONSTRAINTS)/%_interface.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(VIEWS_DB) flow/views.tcl flow/lib/common.tcl
	@mkdir -p $(VIEWS_DIR)/logs
	@$(OPENROAD) flow/views.tcl > $(VIEWS_DIR)/logs/views.log 2>&1 || { tail -20 $(VIEWS_DIR)/logs/views.log; exit 1; }
	@grep -E '^(corridors|views)' $(VIEWS_DIR)/logs/views.log

# One session for each corner and mode. The stem is CORNER_MODE.
$(VIEWS_DIR)/$(TOP)_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) flow/timing_model.tcl flow/lib/views.tcl \
                           flow/lib/common.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEWS_DIR)/logs
	@case=$*; log=$(VIEWS_DIR)/logs/timing_model_$*.log; \
	env MODEL_CORNER=$${case%_*} MODEL_MODE=$${case#*_} $(OPENROAD) flow/timing_model.tcl > $$log 2>&1 || \
	  { tail -20 $$log; exit 1; }; \
	grep '^timing_model' $$log

# Each model against the flat block at its corner and mode. MODEL_LIB
# may name another model, which is then compared at every case.
MODEL_LIB ?= $(VIEWS_DIR)/$(TOP)_$$case.lib

check_timing_model: $(VIEW_MODELS) $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).spef $(VIEW_SDCS)
	@log=$(VIEWS_DIR)/logs/check_timing_model.log; failed=; : > $$log; \
	for case in $(MODEL_CASES); do \
	  figures=$(VIEWS_DIR)/logs/$${case}_flat.txt; rm -f $$figures; \
	  export MODEL_CORNER=$${case%_*} MODEL_MODE=$${case#*_} MODEL_FIGURES=$$figures; \
	  { env MODEL_ROLE=flat $(STA) flow/check_timing_model.tcl && \
	    env MODEL_ROLE=model MODEL_LIB=$(MODEL_LIB) $(STA) flow/check_timing_model.tcl; } >> $$log 2>&1 || \
	    failed="$$failed $$case"; \
	done; \
	grep -E '^(PASS|FAIL|info|Error|check_timing_model)' $$log; \
	if [ -n "$$failed" ]; then echo "check_timing_model: FAIL at$$failed" | tee -a $$log; exit 1; fi; \
	echo "check_timing_model: PASS" | tee -a $$log

# Port table of the integration notes, by edge
PIN_TABLE ?= doc/pin_table.rst

pin-table: $(VIEWS_DB)
	env PIN_TABLE_DB=$(VIEWS_DB) PIN_TABLE=$(PIN_TABLE) $(OPENROAD) flow/pin_table.tcl

# ------------------------------------------------------------------
# Revision 2, an ECO on the release database
# ------------------------------------------------------------------

include eco/eco1.mk
