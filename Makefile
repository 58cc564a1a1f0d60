# ============================================================================
# Makefile   Build and check flow of the clearance checker
# ============================================================================
# Every layout stage runs as $(PNR) flow/STAGE.tcl from the project root, with
# these variables in its environment:
#
#   BUILD_DIR   build/ccu                   layout databases and reports
#   KIT_DIR     build/kit/asap7             run-time kit, no withdrawn views
#   NETLIST     build/synth/ccu.v           synthesized netlist
#   SDC         constraints/ccu_func.sdc    functional constraints
#   SHIFT_SDC   constraints/ccu_shift.sdc   scan shift constraints
#   THREADS     4                           threads for each stage
#
# A stage runs again only when the content of its inputs or scripts changes.
# Its stamp in its output folder records the sha256 of those files.

SHELL       := /bin/bash
.DELETE_ON_ERROR:

BUILD_DIR   := build/ccu
KIT_DIR     := build/kit/asap7
SYNTH_DIR   := build/synth
NETLIST     := $(SYNTH_DIR)/ccu.v
SDC         := constraints/ccu_func.sdc
SHIFT_SDC   := constraints/ccu_shift.sdc
EQUIV_DIR   := build/equiv
THREADS     ?= 4

export BUILD_DIR KIT_DIR NETLIST SDC SHIFT_SDC THREADS

# RTL in the order of design.json, the package first and the top last
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

include tools/tools.mk
include flow/release.mk
include eco/eco1.mk
include gated/gated.mk
include gated/gating_check.mk
include grade/grade.mk
include grade/port_reset.mk
include grade/grade_compare.mk
include compact/compact.mk
include eco/eco2.mk
include tests/sram_latency/sram_latency.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stage,STAMP,INPUTS,OUTPUTS,COMMANDS) runs COMMANDS unless STAMP holds
# the hash of INPUTS and every one of OUTPUTS is present.
define stage
	@mkdir -p $(dir $(1))
	@sums=$$(sha256sum $(2)) || { echo "$(1): an input is missing"; exit 1; }; \
	hash=$$(echo "$$sums" | sha256sum | cut -c1-64); \
	fresh=1; \
	[[ -f $(1) && $$(cat $(1)) == $$hash ]] || fresh=0; \
	for output in $(3); do [[ -e $$output ]] || fresh=0; done; \
	if (( fresh )); then \
	  echo "$(notdir $(patsubst %/,%,$(dir $(1)))): inputs unchanged"; \
	else \
	  rm -f $(1); \
	  ( $(4) ) && echo "$$hash" > $(1); \
	fi
endef

.PHONY: all kit synth floorplan pdn scan place equiv check-withdrawn test-cases early ci clean

all: synth

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

KIT_STAMP   := build/kit/stamp

kit:
	$(call stage,$(KIT_STAMP),flow/setup_kit.sh,$(KIT_DIR)/lef/fakeram_256x64.lef,flow/setup_kit.sh)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_STAMP := $(SYNTH_DIR)/stamp

synth: kit
	$(call stage,$(SYNTH_STAMP),$(KIT_STAMP) $(SYNTH_SCRIPTS) design.json $(RTL_FILES) $(SDC) /opt/signoff/sdc.tcl,$(NETLIST),$(SYNTH_RUN) && scripts/check_withdrawn.sh $(NETLIST))

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Each stage takes the stamp of the one before, so a change upstream reaches it.
# PIN_DEF, where set, is a floorplan whose pins the layout takes.
# LAYOUT_SETTINGS, where set, gives a derivative's outline and regions, and
# SPARES = 1 adds the spare cell stage between placement and the clock tree.
PIN_DEF         ?=
LAYOUT_SETTINGS ?=
SPARES          ?=
KIT_SCRIPTS     := flow/settings.tcl flow/kit.tcl
export PIN_DEF LAYOUT_SETTINGS

floorplan: synth
	$(call stage,$(BUILD_DIR)/floorplan.stamp,$(SYNTH_STAMP) $(SDC) $(KIT_SCRIPTS) flow/floorplan.tcl $(PIN_DEF) $(LAYOUT_SETTINGS),$(BUILD_DIR)/1_floorplan.odb,$(PNR) -log $(BUILD_DIR)/floorplan.log flow/floorplan.tcl)

pdn: floorplan
	$(call stage,$(BUILD_DIR)/pdn.stamp,$(BUILD_DIR)/floorplan.stamp $(KIT_SCRIPTS) flow/pdn.tcl,$(BUILD_DIR)/2_pdn.odb,$(PNR) -log $(BUILD_DIR)/pdn.log flow/pdn.tcl)

scan: pdn
	$(call stage,$(BUILD_DIR)/scan.stamp,$(BUILD_DIR)/pdn.stamp $(KIT_SCRIPTS) flow/scan_swap.tcl,$(BUILD_DIR)/2_scan.odb,$(PNR) -log $(BUILD_DIR)/scan.log flow/scan_swap.tcl)

place: scan
	$(call stage,$(BUILD_DIR)/place.stamp,$(BUILD_DIR)/scan.stamp $(SHIFT_SDC) $(KIT_SCRIPTS) flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_SETTINGS),$(BUILD_DIR)/3_place.odb,$(PNR) -log $(BUILD_DIR)/place.log flow/place.tcl)

# ----------------------------------------------------------------------------
# Layer records
# ----------------------------------------------------------------------------

# The layout check reads the routing layers that a stage stored in its
# database from a record beside the DEF. $(call layer_record,FOLDER,DATABASE,
# STAGE) writes FOLDER/DATABASE_layers.txt from FOLDER/DATABASE.odb once the
# stage whose stamp is FOLDER/STAGE.stamp has run.
define layer_record
	$(call stage,$(1)/$(3)_layers.stamp,$(1)/$(3).stamp flow/layers.tcl,$(1)/$(2)_layers.txt,LAYERS_DB=$(1)/$(2).odb LAYERS_RECORD=$(1)/$(2)_layers.txt $(PNR) -log $(1)/$(3)_layers.log flow/layers.tcl)
endef

.PHONY: place-layers finish-layers

place-layers: place
	$(call layer_record,$(BUILD_DIR),3_place,place)

finish-layers: finish
	$(call layer_record,$(BUILD_DIR),6_final,finish)

# ----------------------------------------------------------------------------
# Clock tree, routing and hand-off views
# ----------------------------------------------------------------------------

BACKEND_SCRIPTS := flow/settings.tcl flow/corners.tcl
VIEW_FILES      := $(BUILD_DIR)/ccu.lef $(BUILD_DIR)/ccu_ss.lib $(BUILD_DIR)/ccu_ff.lib \
                   $(BUILD_DIR)/6_final_func.sdc $(BUILD_DIR)/6_final_shift.sdc
HANDOFF_DIR     := build/handoff
HANDOFF_FILES   := $(addprefix $(HANDOFF_DIR)/,ccu.gds ccu.lef ccu_ss.lib ccu_ff.lib ccu.v \
                   ccu_ss.spef ccu_ff.spef ccu_func.sdc ccu_shift.sdc setup_kit.sh macro_map.rst)
SIGNOFF_LOG     := build/signoff/ccu.log

export HANDOFF_DIR

.PHONY: spares cts route finish views handoff release-views check-lef test-lef check-views \
        check-clock check-clock-ff check-vt test-vt-share

spares: place
	$(call stage,$(BUILD_DIR)/spares.stamp,$(BUILD_DIR)/place.stamp $(KIT_SCRIPTS) flow/spares.tcl flow/scan_trace.tcl,$(BUILD_DIR)/3_spares.odb,$(PNR) -log $(BUILD_DIR)/spares.log flow/spares.tcl)

CTS_AFTER := $(if $(SPARES),spares,place)

cts: $(CTS_AFTER)
	$(call stage,$(BUILD_DIR)/cts.stamp,$(BUILD_DIR)/$(CTS_AFTER).stamp $(BACKEND_SCRIPTS) flow/cts.tcl flow/scan_reorder.tcl flow/scan_trace.tcl $(LAYOUT_SETTINGS),$(BUILD_DIR)/4_cts.odb,$(if $(SPARES),CTS_START=3_spares.odb) $(PNR) -log $(BUILD_DIR)/cts.log flow/cts.tcl)

# One routing run at a time may take eight threads.
route: private THREADS := 8
route: cts
	$(call stage,$(BUILD_DIR)/route.stamp,$(BUILD_DIR)/cts.stamp $(BACKEND_SCRIPTS) flow/route.tcl,$(BUILD_DIR)/5_route.odb,$(PNR) -log $(BUILD_DIR)/route.log flow/route.tcl)

finish: route
	$(call stage,$(BUILD_DIR)/finish.stamp,$(BUILD_DIR)/route.stamp $(BACKEND_SCRIPTS) flow/finish.tcl flow/check_scan_enable.tcl $(SHIFT_SDC) flow/merge_gds.py,$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.spef $(BUILD_DIR)/6_final.gds,$(PNR) -log $(BUILD_DIR)/finish.log flow/finish.tcl)

# Each corner is timed in a session of its own. The model mode writes the
# Liberty and LEF views, the others the timing reports and SDC of the mode.
views: finish
	$(call stage,$(BUILD_DIR)/views.stamp,$(BUILD_DIR)/finish.stamp $(BACKEND_SCRIPTS) flow/views.tcl $(SDC) $(SHIFT_SDC),$(VIEW_FILES),for corner in ss ff; do for mode in func shift model; do CORNER=$$corner MODE=$$mode $(PNR) -log $(BUILD_DIR)/views_$${mode}_$$corner.log flow/views.tcl || exit 1; done; done)

# The hand-off folder takes every view from the routed database that the
# sign-off judges, with SPEF extracted for each RC corner in a session of its
# own. The manifest written here names no verdict; make signoff writes it
# again after the sign-off command, with that run's last line.
handoff: views
	$(call stage,$(BUILD_DIR)/handoff.stamp,$(BUILD_DIR)/views.stamp flow/extract.tcl scripts/check_lef.py flow/setup_kit.sh doc/macro_map.rst,$(HANDOFF_FILES),\
	  scripts/check_lef.py $(BUILD_DIR)/ccu.lef && \
	  for corner in ss ff; do CORNER=$$corner $(PNR) -log $(BUILD_DIR)/extract_$$corner.log flow/extract.tcl || exit 1; done && \
	  cp $(BUILD_DIR)/6_final.gds $(HANDOFF_DIR)/ccu.gds && \
	  cp $(BUILD_DIR)/ccu.lef $(BUILD_DIR)/ccu_ss.lib $(BUILD_DIR)/ccu_ff.lib $(HANDOFF_DIR)/ && \
	  cp $(BUILD_DIR)/6_final.v $(HANDOFF_DIR)/ccu.v && \
	  cp $(BUILD_DIR)/6_final_func.sdc $(HANDOFF_DIR)/ccu_func.sdc && \
	  cp $(BUILD_DIR)/6_final_shift.sdc $(HANDOFF_DIR)/ccu_shift.sdc && \
	  cp flow/setup_kit.sh doc/macro_map.rst $(HANDOFF_DIR)/)
	scripts/handoff_manifest.sh $(HANDOFF_DIR)

# Copies the built LEF and Liberty into views/ for the release commit.
release-views: handoff
	cp $(HANDOFF_DIR)/ccu.lef $(HANDOFF_DIR)/ccu_ss.lib $(HANDOFF_DIR)/ccu_ff.lib views/

check-lef: views
	scripts/check_lef.py $(BUILD_DIR)/ccu.lef views/ccu.lef

# The LEF check must refuse every seeded fault and pass the committed abstract.
test-lef:
	@report=$$(scripts/check_lef.py tests/cases/bad_abstract.lef) && { \
	  echo "test-lef: tests/cases/bad_abstract.lef was not refused"; exit 1; }; \
	for rule in "signal pins" "supply VDD" "blockages to M7" "open above M7"; do \
	  grep -q "^FAIL $$rule:" <<< "$$report" || { \
	    echo "$$report"; echo "test-lef: the seeded fault of '$$rule' was not refused"; exit 1; }; \
	done; \
	echo "test-lef: tests/cases/bad_abstract.lef refused on every seeded fault"
	scripts/check_lef.py views/ccu.lef

# The views in a wrapper at SS and FF, one corner a session, against the
# port slacks of the flat routed block.
VIEWS_CHECK_DIR ?= build/views_check
VIEWS_READ      ?= $(HANDOFF_DIR)

check-views: handoff
	scripts/check_views.py prepare $(VIEWS_READ) $(VIEWS_CHECK_DIR)
	for corner in ss ff; do \
	  CORNER=$$corner ROLE=flat VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) \
	    $(PNR) -log $(VIEWS_CHECK_DIR)/flat_$$corner.log scripts/check_views.tcl || exit 1; \
	  CORNER=$$corner ROLE=views VIEWS_CHECK_DIR=$(VIEWS_CHECK_DIR) VIEWS_DIR=$(VIEWS_READ) \
	    openroad -exit -no_init -no_splash -threads $(THREADS) -log $(VIEWS_CHECK_DIR)/views_$$corner.log \
	    scripts/check_views.tcl || exit 1; \
	done
	scripts/check_views.py compare $(VIEWS_READ) $(VIEWS_CHECK_DIR)

check-clock: finish
	openroad -exit -no_init -no_splash scripts/report_clock.tcl

# The same figures at FF, for the SoC's hold balance
check-clock-ff: finish
	CLOCK_CORNER=FF openroad -exit -no_init -no_splash scripts/report_clock.tcl

check-vt: finish
	scripts/check_vt_share.py $(BUILD_DIR)/6_final.v

# The share check must refuse the netlist over the limit and pass the other.
test-vt-share:
	@if scripts/check_vt_share.py tests/cases/vt_share_over.v; then \
	  echo "test-vt-share: tests/cases/vt_share_over.v was not refused"; exit 1; \
	fi
	scripts/check_vt_share.py tests/cases/vt_share_within.v

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The last netlist of the flow: the placed one once it exists
EQUIV_NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/3_place.v) $(NETLIST))

# The placed netlist is brought up to date first, so that it always comes
# from the RTL that the proof reads.
equiv: $(if $(findstring $(BUILD_DIR)/3_place.v,$(EQUIV_NETLIST)),place,synth)
	$(call stage,$(EQUIV_DIR)/stamp,$(EQUIV_SCRIPTS) $(EQUIV_NETLIST) $(RTL_FILES) $(SYNTH_STAMP),,$(EQUIV_RUN))

# ----------------------------------------------------------------------------
# Withdrawn macro
# ----------------------------------------------------------------------------

check-withdrawn: synth
	scripts/check_withdrawn.sh $(NETLIST) $(wildcard $(BUILD_DIR)/*.v)

# The check must fail on both bad netlists and pass the good one.
test-cases:
	@for bad in tests/cases/withdrawn_macro.v tests/cases/no_macro.v; do \
	  if scripts/check_withdrawn.sh $$bad 2>/dev/null; then \
	    echo "test-cases: $$bad was not refused"; exit 1; \
	  fi; \
	  echo "test-cases: $$bad refused as expected"; \
	done
	scripts/check_withdrawn.sh tests/cases/good_macro.v

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

# Faults are seeded into copies of their source, so release 1.0 gets a small
# copy of its own rather than the whole checkout. Only one target that makes
# it may run at a time.
RELEASE_1_0_SRC := build/release_1_0/src

.PHONY: release-1-0-src test-bench-frame-fault
release-1-0-src:
	@rm -rf $(RELEASE_1_0_SRC); mkdir -p $(RELEASE_1_0_SRC)
	@cp -r design.json rtl tb $(RELEASE_1_0_SRC)/

# The released bench's run across a register reset must refuse a frame lost
# in that reset, and pass on a clean copy of release 1.0.
test-bench-frame-fault: release-1-0-src
	tests/seeded_faults.sh --check scripts/check_bench_run.sh --src $(RELEASE_1_0_SRC) --work build/bench_fault \
	  --fault tests/faults/frame_lost_in_reg_reset.patch '^BENCH RUN FAIL: test=camera_reset,reg_reset .*s_disp_tready low outside a frame'

.PHONY: test-model test-layout check-layout check-four-state check-scan check-scan-final bench-ci signoff signoff-release

test-model:
	python3 -m pytest -q tests

# The layout check must refuse each seeded fault and pass the real layout.
test-layout: place-layers
	tests/cases/layout_faults.sh $(BUILD_DIR)/3_place.def build/cases $(BUILD_DIR)/3_place_layers.txt

check-layout: place-layers
	scripts/check_layout.py --placed $(BUILD_DIR)/3_place.def --layers $(BUILD_DIR)/3_place_layers.txt

check-four-state:
	scripts/check_four_state.sh

SCAN_NETLIST ?= $(BUILD_DIR)/3_place.v

check-scan: place
	SCAN_NETLIST=$(SCAN_NETLIST) scripts/check_scan_shift.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

EARLY_INPUT ?= $(BUILD_DIR)/3_place.def
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

early: place
	signoff run signoff/ccu.toml --early $(EARLY_INPUT)

bench-ci:
	signoff run signoff/ccu.toml --only $(FUNCTION_CHECKS) --out build/signoff/ci

# Each check prints its own verdict; the closing line counts them. The
# lanes share no files, so they run side by side, each in its own order and
# with its own log: the release 1.0 bench, the benches of releases 1.1 and
# 1.2, and the layout checks with release 1.3's bench.
CI_BENCH_STEPS  := test-cases test-vt-share test-lef test-model test-sram-latency bench-ci bench-ci-eco2
CI_ECO_STEPS    := bench-ci-eco bench-ci-gated test-gating test-grade-compare
CI_LAYOUT_STEPS := place check-layout test-layout equiv early check-scan bench-ci-grade test-port-reset \
                   check-four-state compact-lock test-spares test-spares-record-ci
CI_DIR          := build/ci

# $(call ci_lane,STEPS,NAME) runs STEPS in order into CI_DIR/NAME.log
define ci_lane
( passed=0; failed=0; \
  for step in $(1); do \
    echo "==== $$step"; start=$$(date +%s); \
    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
    else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
    echo "ci: $$step took $$(( $$(date +%s) - start )) s"; \
  done; \
  echo "$$passed $$failed" > $(CI_DIR)/$(2).counts ) > $(CI_DIR)/$(2).log 2>&1
endef

# The patched copies of the sources are written once, ahead of the lanes,
# because lanes read the same copies.
ci:
	@$(MAKE) --no-print-directory eco-src gated-src grade-src
	@mkdir -p $(CI_DIR); rm -f $(CI_DIR)/*.counts; \
	$(call ci_lane,$(CI_BENCH_STEPS),bench) & \
	$(call ci_lane,$(CI_ECO_STEPS),eco) & \
	$(call ci_lane,$(CI_LAYOUT_STEPS),layout) & \
	wait; \
	passed=0; failed=0; \
	for lane in bench eco layout; do \
	  cat $(CI_DIR)/$$lane.log; \
	  read lane_passed lane_failed < $(CI_DIR)/$$lane.counts || { echo "ci: the $$lane lane ended early"; lane_failed=1; lane_passed=0; }; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	(( failed == 0 ))

# The whole sign-off rebuilds every stage, gathers the hand-off and runs the
# project's own checks and the command on the final layout. The hand-off
# manifest then takes the command's last line. The command stands on a recipe
# line of its own, because make -n runs every line that names $(MAKE).
#
# $(call signoff_recipe,LABEL,CHECKS,CONFIG,LOG,BUILD,HANDOFF) serves every
# release: CHECKS are make targets, LOG takes the command's output, and BUILD
# and HANDOFF are the release's layout and hand-off folders.
define signoff_recipe
	@mkdir -p $(dir $(4)); passed=0; failed=0; \
	for step in $(2); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$(1): $$step failed"; fi; \
	done; \
	echo "$$passed $$failed" > $(4).counts
	@read passed failed < $(4).counts; \
	signoff run $(3) 2>&1 | tee $(4); \
	if (( PIPESTATUS[0] == 0 )); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "$(1): the sign-off command failed"; fi; \
	BUILD_DIR=$(5) scripts/handoff_manifest.sh $(6) "$$(tail -n 1 $(4))" || failed=$$((failed + 1)); \
	echo "$(1): $$passed passed, $$failed failed"; \
	(( failed == 0 ))
endef

# Releases 1.0, 1.1 (ECO 1), 1.2, 1.3, 1.4 and 1.5 (ECO 2), each with its own
# checks, one sign-off at a time
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory signoff-release || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory signoff-eco1 || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory signoff-gated || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory signoff-grade || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory signoff-compact || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory signoff-eco2 || failed=$$((failed + 1)); \
	echo "signoff: releases 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5, $$failed of 6 failed"; \
	(( failed == 0 ))

RELEASE_CHECKS := check-withdrawn check-clock check-clock-ff check-vt check-four-state check-release-sums \
                  check-scan-final

# The scan shift check on the routed netlist
check-scan-final: finish
	$(MAKE) --no-print-directory check-scan SCAN_NETLIST=$(BUILD_DIR)/6_final.v

# The sign-off plants a layout fault in a copy of the build that may lack the
# placed database, so the placed layer record is written before it.
signoff-release: handoff place-layers
	$(call signoff_recipe,signoff,$(RELEASE_CHECKS),signoff/ccu.toml,$(SIGNOFF_LOG),$(BUILD_DIR),$(HANDOFF_DIR))

clean:
	rm -rf $(SYNTH_DIR) $(BUILD_DIR) $(EQUIV_DIR) build/kit

# ----------------------------------------------------------------------------
# Pictures and placement tables
# ----------------------------------------------------------------------------

.PHONY: pictures unit-table

ROUTED_DEF ?= $(BUILD_DIR)/6_final.def

# The committed pictures in doc/images are made by this target, the README's
# and the specification's with the floorplan regions.
pictures: finish
	flow/picture_units.py $(ROUTED_DEF) doc/images/ccu_final.png --scale 2.2 --font 11
	flow/picture_units.py $(ROUTED_DEF) doc/images/ccu_units.png --scale 4.5 --regions

# Rewrites the generated tables of the specification's floorplan section
unit-table: finish
	scripts/unit_placement.py $(ROUTED_DEF) --update doc/specification.rst
