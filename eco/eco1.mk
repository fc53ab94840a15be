# ====================================================================
# eco1.mk   revision 2 as an ECO on the release 1.2 database
# ====================================================================

# The release's RTL, bench, constraints and flow stay as they are, and
# build/flow keeps rebuilding the release database from them. The
# patch makes a copy of the sources under build/eco1/src, and the
# stages below edit a copy of the release's final database.
ECO1         := build/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCH   := eco/revision2.patch
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_NETLIST := $(ECO1)/synth/$(TOP).v
ECO1_EDIT    := $(ECO1)/edit/$(TOP).odb
ECO1_ROUTE   := $(ECO1)/eco_wire/$(TOP).odb
ECO1_FINAL   := $(ECO1)/final/$(TOP).odb
ECO1_GDS     := $(ECO1)/final/$(TOP).gds
ECO1_SDC       := $(ECO1_SRC)/constraints/func.sdc
ECO1_SHIFT_SDC := $(ECO1_SRC)/constraints/shift.sdc

# The ECO's stages run at their own fixed thread count, so that they can
# run beside the release's sign-off on the same machine
ECO1_THREADS := 6
ECO1_ROUNDS  := 3
ECO1_LATE_HOLD_MARGIN_PS := 0
ECO1_SLEW_MARGIN_PS := 1
ECO1_OPENROAD := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -threads $(ECO1_THREADS)
ECO1_SOURCES := design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv model/*.py constraints/*.sdc)

export ECO1_ROUNDS ECO1_LATE_HOLD_MARGIN_PS ECO1_SLEW_MARGIN_PS

.PHONY: eco1-src eco1-synth eco1-edit eco1-route eco1-final eco1-bench-release-rtl signoff-eco1 signoff-run-eco1 \
        reset-sim-eco1 abstract-compare eco1-frozen

eco1-src:   $(ECO1)/design.json
eco1-synth: $(ECO1_NETLIST)
eco1-edit:  $(ECO1_EDIT)
eco1-route: $(ECO1_ROUTE)
eco1-final: $(ECO1_GDS)

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

$(ECO1)/patch.sha256: FORCE
	$(call stamp,$(ECO1_PATCH) $(ECO1_SOURCES) eco/design_json.py,)

$(ECO1)/design.json: $(ECO1)/patch.sha256
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r design.json rtl tb model constraints $(ECO1_SRC)/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	python3 eco/design_json.py $(ECO1_SRC) > $@

# ------------------------------------------------------------------
# Synthesis of the patched RTL, by the release's own script
# ------------------------------------------------------------------

$(ECO1)/synth/inputs.sha256: $(ECO1)/design.json FORCE
	$(call stamp,$(ECO1)/design.json $(ECO1_RTL) flow/synth.tcl flow/lib/count_cells.tcl,\
	  $(TOOLS) $(TOP_PARAMS) $(CLOCK_PERIOD_PS) $(ABC_DELAY_PS) $(SYNTH_UNITS) $(SYNTH_COMB_LIBS) $(SYNTH_DFF_LIB) \
	  $(DONT_USE_CELLS) $(TIEHI_CELL_AND_PORT) $(TIELO_CELL_AND_PORT) $(MIN_BUF_CELL_AND_PORTS))

$(ECO1_NETLIST): $(ECO1)/synth/inputs.sha256
	$(call run,env STAGE_DIR=$(@D) RTL_FILES="$(ECO1_RTL)" SYNTH_KIT_LIBS="$(LIBS_SS)" THREADS=$(ECO1_THREADS) \
	  $(YOSYS) -c flow/synth.tcl,synth)

# ------------------------------------------------------------------
# Edit: changed cones, sweep, placement, clock and scan
# ------------------------------------------------------------------

# Both netlists and the final database are written out as text, the
# cones that differ are listed as edits, and the edit stage applies them
# to the final database
$(ECO1)/edit/inputs.sha256: $(NETLIST) $(ECO1_NETLIST) $(FINAL_DB) FORCE
	$(call stamp,$(NETLIST) $(ECO1_NETLIST) $(FINAL_DB) $(BUILD)/cts/scan_chains.txt eco/dump_connectivity.tcl eco/cones.py \
	  eco/eco1_edit.tcl eco/eco_lib.tcl flow/lib/common.tcl flow/lib/eco.tcl,$(TOOLS) $(LIBS_SS))

$(ECO1_EDIT): $(ECO1)/edit/inputs.sha256
	$(call run,env DUMP_NETLIST=$(NETLIST) DUMP_OUT=$(@D)/release.conn $(ECO1_OPENROAD) eco/dump_connectivity.tcl,dump_release)
	$(call run,env DUMP_NETLIST=$(ECO1_NETLIST) DUMP_OUT=$(@D)/patched.conn $(ECO1_OPENROAD) eco/dump_connectivity.tcl,dump_patched)
	$(call run,env DUMP_DB=$(FINAL_DB) DUMP_OUT=$(@D)/database.conn $(ECO1_OPENROAD) eco/dump_connectivity.tcl,dump_database)
	$(call run,python3 eco/cones.py --release $(@D)/release.conn --patched $(@D)/patched.conn \
	  --database $(@D)/database.conn --edits $(@D)/edits.tcl --report $(@D)/cones.rpt --liberty $(LIBS_SS),cones)
	$(call run,env BUILD=$(ECO1) ECO_START_DB=$(FINAL_DB) ECO_EDITS=$(@D)/edits.tcl \
	  ECO_CHAIN_LIST=$(BUILD)/cts/scan_chains.txt $(ECO1_OPENROAD) eco/eco1_edit.tcl,eco1_edit)

# The frozen table of the ECO's sign-off lists the cells that the edit
# adds to the tree and removes. It is written beside the database and
# copied into signoff/ by hand with this target.
eco1-frozen: $(ECO1_EDIT)
	cp $(ECO1)/edit/frozen.toml signoff/$(TOP)_eco1.frozen.toml

# ------------------------------------------------------------------
# Hold repair and incremental route of the touched nets
# ------------------------------------------------------------------

$(ECO1)/eco_wire/inputs.sha256: $(ECO1_EDIT) FORCE
	$(call stamp,$(ECO1_EDIT) $(BUILD)/eco_wire/$(TOP).spef $(ECO1_SDC) $(ECO1_SHIFT_SDC) eco/eco1_route.tcl eco/eco_lib.tcl eco/hold_report.tcl eco/spef_without.py \
	  flow/extract.tcl flow/lib/common.tcl flow/lib/timing.tcl flow/lib/eco.tcl,\
	  $(TOOLS) ECO1_ROUNDS=$(ECO1_ROUNDS) ECO1_LATE_HOLD_MARGIN_PS=$(ECO1_LATE_HOLD_MARGIN_PS) ECO1_SLEW_MARGIN_PS=$(ECO1_SLEW_MARGIN_PS) HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) SLEW_BUFFER=$(SLEW_BUFFER) \
	  $(foreach setting,$(ROUTE_SETTINGS),$(setting)=$($(setting))))

$(ECO1_ROUTE): $(ECO1)/eco_wire/inputs.sha256
	$(call run,env BUILD=$(ECO1) ECO_RELEASE_SPEF=$(BUILD)/eco_wire/$(TOP).spef THREADS=$(ECO1_THREADS) \
	  SDC=$(ECO1_SDC) SHIFT_SDC=$(ECO1_SHIFT_SDC) $(ECO1_OPENROAD) eco/eco1_route.tcl,eco1_route)

$(ECO1)/eco_wire/$(TOP).spef: $(ECO1_ROUTE) ;

# ------------------------------------------------------------------
# Fill and final views, by the release's own final stage
# ------------------------------------------------------------------

$(ECO1)/final/inputs.sha256: $(ECO1_ROUTE) FORCE
	$(call stamp,$(ECO1_ROUTE) flow/final.tcl flow/stream.py flow/lib/common.tcl,\
	  $(TOOLS) $(shell klayout -v) $(foreach setting,$(FINAL_SETTINGS),$(setting)=$($(setting))))

$(ECO1_FINAL): $(ECO1)/final/inputs.sha256
	$(call run,env BUILD=$(ECO1) THREADS=$(ECO1_THREADS) $(ECO1_OPENROAD) flow/final.tcl,final)

$(ECO1_GDS): $(ECO1_FINAL)
	$(call run,klayout -b -r flow/stream.py -rd top=$(TOP) -rd def_file=$(ECO1)/final/$(TOP).def \
	  -rd gds_file=$@,stream)

# ------------------------------------------------------------------
# Sign-off of the ECO
# ------------------------------------------------------------------

# The release's project checks, on the ECO's database, netlist,
# parasitics and chain list. The patched constraints differ from the
# release's in their comments only, so the checks read the release's,
# and the views take the patched interface constraints. hresetn also
# releases the AHB slave's registers in revision 2.
ECO1_CHECKS := CHECK_DB=$(ECO1_FINAL) CHECK_SPEF=$(ECO1)/eco_wire/$(TOP).spef \
               SCAN_CHECK_DB=$(ECO1_FINAL) SCAN_NETLIST=$(ECO1)/final/$(TOP).v SCAN_CHAIN_LIST=$(ECO1)/edit/scan_chains.txt \
               VIEWS_DB=$(ECO1_FINAL) VIEWS_SPEF=$(ECO1)/eco_wire/$(TOP).spef VIEWS_DIR=$(ECO1)/views \
               VIEW_CONSTRAINTS=$(ECO1_SRC)/constraints RESET_PIN_SCOPES=hresetn:u_regs
ECO1_STEPS  := views check_timing_model check_floorplan check_clocks port-latency check_hold_buffers \
               check_routing check_vt check_resets check_scan scan-shift reset-sim-eco1

# The sign-off command runs beside the project checks, which use one or
# two threads each, so that the release run ends sooner; its output
# follows theirs in the log, and it counts as one step
signoff-eco1: $(ECO1_GDS)
	@mkdir -p $(ECO1)/logs; \
	$(MAKE) --no-print-directory signoff-run-eco1 > $(ECO1)/logs/signoff-run-eco1.log 2>&1 & run=$$!; \
	passed=0; failed=0; \
	for step in $(ECO1_STEPS); do \
	  echo "signoff-eco1: $$step"; \
	  if $(MAKE) --no-print-directory $$step $(ECO1_CHECKS); then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff-eco1: $$step failed"; fi; \
	done; \
	echo "signoff-eco1: signoff-run-eco1"; \
	if wait $$run; then cat $(ECO1)/logs/signoff-run-eco1.log; passed=$$((passed + 1)); \
	else cat $(ECO1)/logs/signoff-run-eco1.log; failed=$$((failed + 1)); echo "signoff-eco1: signoff-run-eco1 failed"; fi; \
	echo "signoff-eco1: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

signoff-run-eco1: $(ECO1_GDS)
	signoff run signoff/$(TOP)_eco1.toml -j $(ECO1_THREADS) $(SIGNOFF_ARGS)

reset-sim-eco1: $(ECO1_GDS)
	BUILD=$(ECO1)/final NETLIST=$(ECO1)/final/$(TOP).v tests/reset_sim/run.sh

# Pins and outline are frozen, so revision 2's abstract must equal the
# release's, line for line
abstract-compare: $(ECO1)/views/$(TOP).lef $(BUILD)/views/$(TOP).lef
	@if cmp -s $(BUILD)/views/$(TOP).lef $(ECO1)/views/$(TOP).lef; then \
	  echo "abstract-compare: PASS, $(ECO1)/views/$(TOP).lef equals $(BUILD)/views/$(TOP).lef"; \
	else \
	  diff $(BUILD)/views/$(TOP).lef $(ECO1)/views/$(TOP).lef | head -20; \
	  echo "abstract-compare: FAIL, the abstracts differ"; exit 1; \
	fi

# The patched bench on the release's RTL, to show that its new checks
# fail there; a failure of this target is the expected outcome
eco1-bench-release-rtl: $(ECO1)/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = json.load(open("design.json"))["files"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO1)/design.json $(ECO1)/design_release_rtl.json
	sed 's#^design  = .*#design  = "$(ECO1)/design_release_rtl.json"#' signoff/$(TOP)_eco1.toml > $(ECO1)/release_rtl.toml
	signoff run $(ECO1)/release_rtl.toml --only bench -j $(THREADS) --out $(ECO1)/bench_release_rtl

# The mapper's own bench sees the bank read enables, which the top-level
# bench cannot. On release 1.2's mapper, built without its range_error
# port, it fails; a failure of this target is the expected outcome.
.PHONY: eco1-mapper-test eco1-mapper-test-release-rtl

eco1-mapper-test: $(ECO1)/design.json
	BUILD=build eco/run_mapper_test.sh

eco1-mapper-test-release-rtl: $(ECO1)/design.json
	BUILD=build MAPPER_RTL=rtl/llr_mapper.sv MAPPER_REVISION=1 eco/run_mapper_test.sh

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# The patch must apply, and the patched bench pass with its coverage and
# mutants, on every landing
.PHONY: bench-eco1
CI_STEPS += bench-eco1
CI_STEPS += eco1-mapper-test

bench-eco1: $(ECO1)/design.json
	signoff run signoff/$(TOP)_eco1.toml --only $(BENCH_CHECKS) -j $(THREADS) --out build/signoff-eco1-bench

# Pictures of revision 2's final database for its run record: the block
# as the release's pictures show it, and the added cells highlighted
# around the mapper band. Highlights need the GUI, which runs off screen
# and leaves by the script's exit; an error leaves it open, hence the
# time limit.
.PHONY: eco1-images
eco1-images: $(ECO1_FINAL)
	@mkdir -p $(ECO1)/images
	env CHECK_DB=$(ECO1_FINAL) IMAGE_DIR=$(ECO1)/images $(ECO1_OPENROAD) flow/layout_image.tcl
	cp $(ECO1)/images/routed.png runs/eco1_routed.png
	cp $(ECO1)/images/routed_small.png runs/eco1_routed_small.png
	timeout 600 env CHECK_DB=$(ECO1_FINAL) ECO1_CHANGES=$(ECO1)/edit/changes.txt ECO1_ROUTE_LOG=$(ECO1)/eco_wire/eco1_route.log IMAGE_DIR=runs QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -threads $(ECO1_THREADS) eco/eco1_images.tcl
