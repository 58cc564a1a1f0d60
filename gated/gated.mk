# ============================================================================
# gated.mk   Release 1.2, pyramid macro clocks gated by chip enable
# ============================================================================
# Release 1.2 is a new layout of the sources of ECO 1 with the clock gating
# patch on top. It runs release 1.0's stages from synthesis to the hand-off
# in build/gated, with the floorplan, macro places, pins and grid of that
# flow.

GATED_DIR        := build/gated
GATED_PATCH      := gated/clock_gating.patch
GATED_SRC        := $(GATED_DIR)/src
GATED_SYNTH_DIR  := $(GATED_DIR)/synth
GATED_BUILD_DIR  := $(GATED_DIR)/ccu
GATED_HANDOFF    := $(GATED_DIR)/handoff
GATED_RTL_FILES  := $(addprefix $(GATED_SRC)/,$(RTL_FILES))

# The main Makefile's stages, pointed at the patched copy and its folders
GATED_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(GATED_SYNTH_DIR) RTL_FILES="$(GATED_RTL_FILES)" \
               BUILD_DIR=$(GATED_BUILD_DIR) HANDOFF_DIR=$(GATED_HANDOFF) PIN_DEF=$(BUILD_DIR)/1_floorplan.def

.PHONY: gated-src gated-paths gated-check-abstract

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

gated-src:
	$(call stage,$(GATED_SRC)/stamp,$(ECO_PATCH) $(GATED_PATCH) eco/sources.sh gated/sources.sh $(FROZEN_SOURCES),$(GATED_SRC)/design.json,\
	  gated/sources.sh $(ECO_PATCH) $(GATED_PATCH) $(GATED_SRC))

# ----------------------------------------------------------------------------
# Layout, hand-off and own checks
# ----------------------------------------------------------------------------

# The pins come from release 1.0's floorplan, which is built first.
gated_SRC_TARGET  := gated-src
gated_SRC         := $(GATED_SRC)
gated_MAKE         = $(GATED_MAKE)
gated_PIN_TARGET  := floorplan
gated_SYNTH_DIR   := $(GATED_SYNTH_DIR)
gated_BUILD_DIR   := $(GATED_BUILD_DIR)
gated_HANDOFF     := $(GATED_HANDOFF)
gated_VIEWS       := views/1_2
gated_CONFIG      := signoff/ccu_gated.toml
gated_ENV         := BUILD_DIR=$(GATED_BUILD_DIR)
gated_VT_ARGS     :=
gated_LAYOUT_ARGS :=
gated_PICTURE     := doc/images/ccu_gated.png
gated_MARKS       := $(GATED_BUILD_DIR)/gate_cells.txt
gated_MARK_LABEL  := Clock gates and their buffers
gated_CHECKS      := gated-check-withdrawn gated-check-clock gated-check-clock-ff gated-check-vt \
                     gated-check-four-state gated-check-scan gated-check-layout gated-check-abstract \
                     gated-paths-gates check-gating gated-check-gating-netlist

$(eval $(call release_targets,gated))

# The names of release 1.2's notice and run record
gated-paths: gated-paths-gates

# The abstract of release 1.2 must be release 1.0's, byte for byte.
gated-check-abstract: gated-handoff
	cmp $(GATED_HANDOFF)/ccu.lef views/ccu.lef
	@echo "gated-check-abstract: the LEF of release 1.2 equals release 1.0's"
