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
GATED_ENV  := BUILD_DIR=$(GATED_BUILD_DIR) NETLIST=$(GATED_SYNTH_DIR)/ccu.v HANDOFF_DIR=$(GATED_HANDOFF)

.PHONY: gated-src gated-synth gated-place gated-finish gated-handoff gated-release-views

# ----------------------------------------------------------------------------
# Patched sources and the flow
# ----------------------------------------------------------------------------

gated-src:
	$(call stage,$(GATED_SRC)/stamp,$(ECO_PATCH) $(GATED_PATCH) eco/sources.sh gated/sources.sh $(FROZEN_SOURCES),$(GATED_SRC)/design.json,\
	  gated/sources.sh $(ECO_PATCH) $(GATED_PATCH) $(GATED_SRC))

gated-synth: gated-src
	$(GATED_MAKE) synth

# The pins come from release 1.0's floorplan, which is built first.
gated-place: gated-src floorplan
	$(GATED_MAKE) place

gated-finish: gated-src floorplan
	$(GATED_MAKE) finish

gated-handoff: gated-src floorplan
	$(GATED_MAKE) handoff

# Copies the LEF and Liberty of release 1.2 into views/1_2/ for the release
# commit.
gated-release-views: gated-handoff
	mkdir -p views/1_2
	cp $(GATED_HANDOFF)/ccu.lef $(GATED_HANDOFF)/ccu_ss.lib $(GATED_HANDOFF)/ccu_ff.lib views/1_2/

# ----------------------------------------------------------------------------
# Project checks on the layout of release 1.2
# ----------------------------------------------------------------------------

.PHONY: gated-check-withdrawn gated-check-clock gated-check-clock-ff gated-check-vt \
        gated-check-four-state gated-check-scan gated-check-layout gated-check-abstract \
        gated-paths gated-drc-seed gated-drc-windows gated-pictures bench-ci-gated \
        signoff-gated gated-equiv

gated-check-withdrawn: gated-finish
	scripts/check_withdrawn.sh $(GATED_SYNTH_DIR)/ccu.v $(GATED_BUILD_DIR)/6_final.v

# Insertion to flops and macro pins, traced through the 14 macro clock gates
gated-check-clock: gated-finish
	BUILD_DIR=$(GATED_BUILD_DIR) MACRO_GATES=14 openroad -exit -no_init -no_splash scripts/report_clock.tcl

gated-check-clock-ff: gated-finish
	BUILD_DIR=$(GATED_BUILD_DIR) MACRO_GATES=14 CLOCK_CORNER=FF openroad -exit -no_init -no_splash scripts/report_clock.tcl

gated-check-vt: gated-finish
	scripts/check_vt_share.py $(GATED_BUILD_DIR)/6_final.v

gated-check-four-state: gated-src
	DESIGN_JSON=$(GATED_SRC)/design.json scripts/check_four_state.sh

gated-check-scan: gated-finish
	SCAN_NETLIST=$(GATED_BUILD_DIR)/6_final.v scripts/check_scan_shift.sh

gated-check-layout: gated-finish
	scripts/check_layout.py --placed $(GATED_BUILD_DIR)/6_final.def --floorplan $(GATED_BUILD_DIR)/1_floorplan.def

# The abstract of release 1.2 must be release 1.0's, byte for byte.
gated-check-abstract: gated-handoff
	cmp $(GATED_HANDOFF)/ccu.lef views/ccu.lef
	@echo "gated-check-abstract: the LEF of release 1.2 equals release 1.0's"

# Worst setup at SS and hold at FF into the gates' enables and the macro pins
gated-paths: gated-finish
	BUILD_DIR=$(GATED_BUILD_DIR) PATH_CORNER=SS openroad -exit -no_init -no_splash scripts/report_gate_paths.tcl
	BUILD_DIR=$(GATED_BUILD_DIR) PATH_CORNER=FF openroad -exit -no_init -no_splash scripts/report_gate_paths.tcl

# The sign-off's DRC reads a share of the die's windows in a run. This reads
# the layout once more with another seed.
gated-drc-seed: gated-finish
	signoff run signoff/ccu_gated.toml --only drc --seed $(DRC_SEED) --out build/signoff/gated_drc_seed$(DRC_SEED)

# The committed picture of release 1.2, with the macro clock gates and their
# buffers in black
GATE_CELLS := $(GATED_BUILD_DIR)/gate_cells.txt

$(GATE_CELLS): $(GATED_BUILD_DIR)/6_final.def
	grep -oE '^ *- (sram_clock_gated_[0-9]+|u_mem\.u_clock_gate_c[01]_l[0-9a-z]+\.u_icg) [A-Za-z]' $< \
	  | awk '{print "added", $$2}' > $@
	[[ $$(wc -l < $@) == 28 ]] || { echo "gate cells: 14 gates and 14 buffers expected in $<"; rm -f $@; exit 1; }

gated-pictures: gated-finish $(GATE_CELLS)
	flow/picture_units.py $(GATED_BUILD_DIR)/6_final.def doc/images/ccu_gated.png --scale 4.5 \
	  --mark $(GATED_BUILD_DIR)/gate_cells.txt --mark-label "Clock gates and their buffers"

# CI runs the lock, design and bench checks of release 1.2. Its mutants and
# coverage run in the whole sign-off alone, to keep CI near 20 minutes.
GATED_CI_CHECKS ?= lock,design,bench

bench-ci-gated: gated-src
	signoff run signoff/ccu_gated.toml --only $(GATED_CI_CHECKS) --out build/signoff/ci_gated

# ----------------------------------------------------------------------------
# Sign-off of release 1.2
# ----------------------------------------------------------------------------

GATED_SIGNOFF_LOG    := build/signoff/ccu_gated.log
GATED_CHECKS         := gated-check-withdrawn gated-check-clock gated-check-clock-ff gated-check-vt \
                        gated-check-four-state gated-check-scan gated-check-layout gated-check-abstract \
                        gated-paths check-gating check-gating-netlist

signoff-gated: gated-handoff
	$(call signoff_recipe,signoff-gated,$(GATED_CHECKS),signoff/ccu_gated.toml,$(GATED_SIGNOFF_LOG),$(GATED_BUILD_DIR),$(GATED_HANDOFF))

# The DRC windows of the whole sign-off and of the run with another seed that
# hold each gate and its buffer
gated-drc-windows: gated-finish $(GATE_CELLS)
	$(PYTHON_EXE) eco/drc_windows.py --each $(GATED_BUILD_DIR)/gate_cells.txt $(GATED_BUILD_DIR)/6_final.def \
	  build/signoff/ccu_gated/drc build/signoff/gated_drc_seed$(DRC_SEED)/drc

# The project's own proof of the routed netlist of release 1.2 against the
# patched RTL, outside CI
gated-equiv: gated-finish
	$(GATED_MAKE) equiv EQUIV_NETLIST=$(GATED_BUILD_DIR)/6_final.v EQUIV_DIR=$(GATED_DIR)/equiv
