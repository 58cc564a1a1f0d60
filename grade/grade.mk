# ============================================================================
# grade.mk   Release 1.3, the 1.2 GHz speed grade ccu_1200
# ============================================================================
# Release 1.3 is a new layout of release 1.2's sources with the speed grade
# patch on top, under the grade's own constraints. It runs release 1.0's
# stages from synthesis to the hand-off in build/grade, with the floorplan,
# macro places, pins and grid of that flow.

GRADE_DIR        := build/grade
GRADE_PATCH      := grade/speed_grade.patch
GRADE_SRC        := $(GRADE_DIR)/src
GRADE_SYNTH_DIR  := $(GRADE_DIR)/synth
GRADE_BUILD_DIR  := $(GRADE_DIR)/ccu
GRADE_HANDOFF    := $(GRADE_DIR)/handoff
GRADE_SDC        := constraints/ccu_1200_func.sdc
GRADE_SHIFT_SDC  := constraints/ccu_1200_shift.sdc
GRADE_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_SRC)/design.json"))["files"]))' 2>/dev/null)

# The main Makefile's stages, pointed at the patched copy, its folders and
# the grade's constraints
GRADE_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(GRADE_SYNTH_DIR) RTL_FILES="$(GRADE_RTL_FILES)" \
               BUILD_DIR=$(GRADE_BUILD_DIR) HANDOFF_DIR=$(GRADE_HANDOFF) PIN_DEF=$(BUILD_DIR)/1_floorplan.def \
               SDC=$(GRADE_SDC) SHIFT_SDC=$(GRADE_SHIFT_SDC)

.PHONY: grade-src grade-synth grade-place grade-cts grade-finish grade-handoff grade-release-views \
        grade-paths-before grade-paths

# ----------------------------------------------------------------------------
# Patched sources and the flow
# ----------------------------------------------------------------------------

grade-src:
	$(call stage,$(GRADE_SRC)/stamp,$(ECO_PATCH) $(GATED_PATCH) $(GRADE_PATCH) eco/sources.sh gated/sources.sh grade/sources.sh $(FROZEN_SOURCES),$(GRADE_SRC)/design.json,\
	  grade/sources.sh $(ECO_PATCH) $(GATED_PATCH) $(GRADE_PATCH) $(GRADE_SRC))

grade-synth: grade-src
	$(GRADE_MAKE) synth

# The pins come from release 1.0's floorplan, which is built first.
grade-place: grade-src floorplan
	$(GRADE_MAKE) place

grade-cts: grade-src floorplan
	$(GRADE_MAKE) cts

grade-finish: grade-src floorplan
	$(GRADE_MAKE) finish

grade-handoff: grade-src floorplan
	$(GRADE_MAKE) handoff

# Copies the LEF and Liberty of release 1.3 into views/1_3/ for the release
# commit.
grade-release-views: grade-handoff
	mkdir -p views/1_3
	cp $(GRADE_HANDOFF)/ccu.lef $(GRADE_HANDOFF)/ccu_ss.lib $(GRADE_HANDOFF)/ccu_ff.lib views/1_3/

# ----------------------------------------------------------------------------
# Failing paths by class
# ----------------------------------------------------------------------------

# Release 1.2's placed layout with its clock tree, timed under the grade's
# constraints
grade-paths-before: gated-finish
	mkdir -p $(GRADE_DIR)
	LAYOUT_DEF=$(GATED_BUILD_DIR)/4_cts.def SPEF=none SDC=$(GRADE_SDC) OUT=$(GRADE_DIR)/paths_before.tsv \
	  openroad -exit -no_init -no_splash -threads $(THREADS) -log $(GRADE_DIR)/paths_before.log scripts/report_endpoints.tcl
	scripts/path_classes.py $(GRADE_DIR)/paths_before.tsv \
	  --title "Release 1.2 after its clock tree at 0.833 ns, failing setup endpoints at SS" | tee $(GRADE_DIR)/paths_before.txt

# The grade's own layout: placed with its tree, or routed with its SPEF.
# Every endpoint within 600 ps is listed, so that each class shows its worst.
PATHS_STAGE ?= 6_final

grade-paths: grade-src
	LAYOUT_DEF=$(GRADE_BUILD_DIR)/$(PATHS_STAGE).def SDC=$(GRADE_SDC) OUT=$(GRADE_DIR)/paths_$(PATHS_STAGE).tsv SLACK_MAX=600 \
	  SPEF=$(if $(filter 6_final,$(PATHS_STAGE)),$(GRADE_BUILD_DIR)/6_final.spef,none) \
	  openroad -exit -no_init -no_splash -threads $(THREADS) -log $(GRADE_DIR)/paths_$(PATHS_STAGE).log scripts/report_endpoints.tcl
	scripts/path_classes.py $(GRADE_DIR)/paths_$(PATHS_STAGE).tsv \
	  --title "Release 1.3 at $(PATHS_STAGE), setup endpoints at SS within 600 ps" | tee $(GRADE_DIR)/paths_$(PATHS_STAGE).txt

# ----------------------------------------------------------------------------
# Project checks on the layout of release 1.3
# ----------------------------------------------------------------------------

.PHONY: grade-check-withdrawn grade-check-clock grade-check-clock-ff grade-check-vt \
        grade-check-four-state grade-check-scan grade-check-layout grade-check-abstract \
        grade-paths-gates grade-check-gating-netlist grade-drc-seed \
        grade-drc-windows grade-pictures bench-ci-grade signoff-grade grade-equiv

GRADE_ENV := BUILD_DIR=$(GRADE_BUILD_DIR) SDC=$(GRADE_SDC)

grade-check-withdrawn: grade-finish
	scripts/check_withdrawn.sh $(GRADE_SYNTH_DIR)/ccu.v $(GRADE_BUILD_DIR)/6_final.v

# Insertion to flops and macro pins, traced through the 14 macro clock gates
grade-check-clock: grade-finish
	$(GRADE_ENV) MACRO_GATES=14 openroad -exit -no_init -no_splash scripts/report_clock.tcl

grade-check-clock-ff: grade-finish
	$(GRADE_ENV) MACRO_GATES=14 CLOCK_CORNER=FF openroad -exit -no_init -no_splash scripts/report_clock.tcl

grade-check-vt: grade-finish
	scripts/check_vt_share.py --by-unit $(GRADE_BUILD_DIR)/6_final.v

grade-check-four-state: grade-src
	DESIGN_JSON=$(GRADE_SRC)/design.json scripts/check_four_state.sh

grade-check-scan: grade-finish
	SCAN_NETLIST=$(GRADE_BUILD_DIR)/6_final.v scripts/check_scan_shift.sh

# The outline is release 1.0's, so the utilization is measured, not held.
grade-check-layout: grade-finish
	scripts/check_layout.py --placed $(GRADE_BUILD_DIR)/6_final.def --floorplan $(GRADE_BUILD_DIR)/1_floorplan.def \
	  --utilization measure

# The abstract of release 1.3 must be release 1.0's, byte for byte.
grade-check-abstract: grade-handoff
	cmp $(GRADE_HANDOFF)/ccu.lef views/ccu.lef
	@echo "grade-check-abstract: the LEF of release 1.3 equals release 1.0's"

# Worst setup at SS and hold at FF into the gates' enables and the macro pins
grade-paths-gates: grade-finish
	$(GRADE_ENV) PATH_CORNER=SS openroad -exit -no_init -no_splash scripts/report_gate_paths.tcl
	$(GRADE_ENV) PATH_CORNER=FF openroad -exit -no_init -no_splash scripts/report_gate_paths.tcl

grade-check-gating-netlist: grade-finish
	scripts/check_gating.sh --src $(GRADE_SRC) --netlist $(GRADE_BUILD_DIR)/6_final.v --work $(GATING_DIR)/grade_netlist

# The sign-off's DRC reads a share of the die's windows in a run. This reads
# the layout once more with another seed.
grade-drc-seed: grade-finish
	signoff run signoff/ccu_1200.toml --only drc --seed $(DRC_SEED) --out build/signoff/grade_drc_seed$(DRC_SEED)

# The gates and their buffers, for the picture and the DRC windows
GRADE_GATE_CELLS := $(GRADE_BUILD_DIR)/gate_cells.txt

$(GRADE_GATE_CELLS): $(GRADE_BUILD_DIR)/6_final.def
	grep -oE '^ *- (sram_clock_gated_[0-9]+|u_mem\.u_clock_gate_c[01]_l[0-9a-z]+\.u_icg) [A-Za-z]' $< \
	  | awk '{print "added", $$2}' > $@
	[[ $$(wc -l < $@) == 28 ]] || { echo "gate cells: 14 gates and 14 buffers expected in $<"; rm -f $@; exit 1; }

grade-drc-windows: grade-finish $(GRADE_GATE_CELLS)
	$(PYTHON_EXE) eco/drc_windows.py --each $(GRADE_GATE_CELLS) $(GRADE_BUILD_DIR)/6_final.def \
	  build/signoff/ccu_1200/drc $(foreach seed,$(DRC_SEED),build/signoff/grade_drc_seed$(seed)/drc)

grade-pictures: grade-finish $(GRADE_GATE_CELLS)
	flow/picture_units.py $(GRADE_BUILD_DIR)/6_final.def doc/images/ccu_1200.png --scale 4.5 \
	  --mark $(GRADE_GATE_CELLS) --mark-label "Clock gates and their buffers"

# CI runs the lock, design and bench checks of release 1.3. Its mutants and
# coverage run in the whole sign-off alone.
GRADE_CI_CHECKS ?= lock,design,bench

bench-ci-grade: grade-src
	signoff run signoff/ccu_1200.toml --only $(GRADE_CI_CHECKS) --out build/signoff/ci_grade

# The project's own proof of the routed netlist of release 1.3 against the
# patched RTL, outside CI
grade-equiv: grade-finish
	$(GRADE_MAKE) equiv EQUIV_NETLIST=$(GRADE_BUILD_DIR)/6_final.v EQUIV_DIR=$(GRADE_DIR)/equiv

# ----------------------------------------------------------------------------
# Sign-off of release 1.3
# ----------------------------------------------------------------------------

GRADE_SIGNOFF_LOG := build/signoff/ccu_1200.log
GRADE_CHECKS      := grade-check-withdrawn grade-check-clock grade-check-clock-ff grade-check-vt \
                     grade-check-four-state grade-check-scan grade-check-layout grade-check-abstract \
                     grade-paths-gates check-gating-grade grade-check-gating-netlist check-port-reset \
                     check-grade-compare

signoff-grade: grade-handoff
	$(call signoff_recipe,signoff-grade,$(GRADE_CHECKS),signoff/ccu_1200.toml,$(GRADE_SIGNOFF_LOG),$(GRADE_BUILD_DIR),$(GRADE_HANDOFF))
