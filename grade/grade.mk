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

.PHONY: grade-src grade-paths-before grade-paths grade-check-abstract

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

grade-src:
	$(call stage,$(GRADE_SRC)/stamp,$(ECO_PATCH) $(GATED_PATCH) $(GRADE_PATCH) eco/sources.sh gated/sources.sh grade/sources.sh $(FROZEN_SOURCES),$(GRADE_SRC)/design.json,\
	  grade/sources.sh $(ECO_PATCH) $(GATED_PATCH) $(GRADE_PATCH) $(GRADE_SRC))

# ----------------------------------------------------------------------------
# Layout, hand-off and own checks
# ----------------------------------------------------------------------------

# The pins come from release 1.0's floorplan, which is built first. The
# outline is release 1.0's, so the utilization is measured, not held.
grade_SRC_TARGET  := grade-src
grade_SRC         := $(GRADE_SRC)
grade_MAKE         = $(GRADE_MAKE)
grade_PIN_TARGET  := floorplan
grade_SYNTH_DIR   := $(GRADE_SYNTH_DIR)
grade_BUILD_DIR   := $(GRADE_BUILD_DIR)
grade_HANDOFF     := $(GRADE_HANDOFF)
grade_VIEWS       := views/1_3
grade_CONFIG      := signoff/ccu_1200.toml
grade_ENV         := BUILD_DIR=$(GRADE_BUILD_DIR) SDC=$(GRADE_SDC)
grade_VT_ARGS     := --by-unit
grade_LAYOUT_ARGS := --utilization measure
grade_PICTURE     := doc/images/ccu_1200.png
grade_MARKS       := $(GRADE_BUILD_DIR)/gate_cells.txt
grade_MARK_LABEL  := Clock gates and their buffers
grade_CHECKS      := grade-check-withdrawn grade-check-clock grade-check-clock-ff grade-check-vt \
                     grade-check-four-state grade-check-scan grade-check-layout grade-check-abstract \
                     grade-paths-gates check-gating-grade grade-check-gating-netlist check-port-reset \
                     check-grade-compare

$(eval $(call release_targets,grade))

# The abstract of release 1.3 must be release 1.0's, byte for byte.
grade-check-abstract: grade-handoff
	cmp $(GRADE_HANDOFF)/ccu.lef views/ccu.lef
	@echo "grade-check-abstract: the LEF of release 1.3 equals release 1.0's"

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
