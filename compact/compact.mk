# ============================================================================
# compact.mk   Release 1.4, the compact derivative ccu_compact
# ============================================================================
# Release 1.4 lays out release 1.2's patched sources and netlist on a die of
# 85 % of the released one, with spare cells. Its pins are release 1.2's,
# scaled along their edges.

COMPACT_DIR        := build/compact
COMPACT_BUILD_DIR  := $(COMPACT_DIR)/ccu
COMPACT_HANDOFF    := $(COMPACT_DIR)/handoff
COMPACT_SETTINGS   := compact/layout.tcl

COMPACT_MAKE = $(MAKE) --no-print-directory SYNTH_DIR=$(GATED_SYNTH_DIR) RTL_FILES="$(GATED_RTL_FILES)" \
                 BUILD_DIR=$(COMPACT_BUILD_DIR) HANDOFF_DIR=$(COMPACT_HANDOFF) PIN_DEF=$(GATED_BUILD_DIR)/1_floorplan.def \
                 LAYOUT_SETTINGS=$(COMPACT_SETTINGS) SPARES=1

.PHONY: compact-check-spares compact-check-abstract compact-study compact-lock test-spares compact-paths

# ----------------------------------------------------------------------------
# Layout, hand-off and own checks
# ----------------------------------------------------------------------------

# The layout check holds the derivative to its own die and measures its
# utilization.
compact_SRC_TARGET  := gated-src
compact_SRC         := $(GATED_SRC)
compact_MAKE         = $(COMPACT_MAKE)
compact_PIN_TARGET  := gated-floorplan
compact_SYNTH_DIR   := $(GATED_SYNTH_DIR)
compact_BUILD_DIR   := $(COMPACT_BUILD_DIR)
compact_HANDOFF     := $(COMPACT_HANDOFF)
compact_VIEWS       := views/1_4
compact_CONFIG      := signoff/ccu_compact.toml
compact_ENV         := BUILD_DIR=$(COMPACT_BUILD_DIR)
compact_VT_ARGS     := --by-unit
compact_LAYOUT_ARGS := --utilization measure --die 236.304 147.690
compact_PICTURE     := doc/images/ccu_compact.png
compact_MARKS       := $(COMPACT_BUILD_DIR)/spare_cells.txt
compact_MARK_LABEL  := Spare cells
compact_CHECKS      := compact-check-withdrawn compact-check-clock compact-check-clock-ff compact-check-vt \
                       compact-check-four-state compact-check-scan compact-check-layout compact-check-abstract \
                       compact-paths-gates check-gating compact-check-gating-netlist compact-check-spares

$(eval $(call release_targets,compact))

# The new abstract against the project's LEF rules
compact-check-abstract: compact-handoff
	scripts/check_lef.py $(COMPACT_HANDOFF)/ccu.lef

# ----------------------------------------------------------------------------
# Floorplan study
# ----------------------------------------------------------------------------

# Each placed layout, release 1.2's and the compact one, is routed globally
# and timed by path class at placement. Cell area by strip and unit, the
# congestion map and the picture go beside them in build/compact/study.
COMPACT_STUDY := $(COMPACT_DIR)/study

# $(call path_classes,DEF,SPEF,OUT,TITLE[,SETTINGS]) lists every setup
# endpoint within 600 ps at SS into OUT.tsv and the worst path of each class
# into OUT.txt. SETTINGS go to the timer (IDEAL_CLOCKS=1 before the tree).
comma := ,
path_classes = $(5) LAYOUT_DEF=$(1) SPEF=$(2) SDC=$(SDC) OUT=$(3).tsv SLACK_MAX=600 \
                 openroad -exit -no_init -no_splash -threads $(THREADS) -log $(3).log scripts/report_endpoints.tcl && \
               scripts/path_classes.py $(3).tsv --title "$(4)" > $(3).txt

.PHONY: compact-study

compact-study: compact-place gated-place
	@for layout in gated compact; do \
	  dir=$(COMPACT_STUDY)/$$layout; build=build/$$layout/ccu; mkdir -p $$dir; \
	  scripts/unit_placement.py $$build/3_place.def > $$dir/cells_by_strip.rst || exit 1; \
	  STUDY_DIR=$$dir BUILD_DIR=$$build NETLIST=$$build/3_place.v \
	    $(PNR) -log $$dir/global_route.log flow/floorplan_study.tcl || exit 1; \
	  { $(call path_classes,$$build/3_place.def,none,$$dir/paths_place,$$layout placed$(comma) setup endpoints at SS within 600 ps,IDEAL_CLOCKS=1); } || exit 1; \
	  flow/picture_units.py $$build/3_place.def $$dir/placed.png --scale 3 --congestion $$dir/congestion.rpt || exit 1; \
	done
	@for layout in gated compact; do \
	  echo "== $$layout"; grep -E 'Total|overflow|^worst slack|^tns' $(COMPACT_STUDY)/$$layout/global_route.log | tail -6; \
	  cat $(COMPACT_STUDY)/$$layout/paths_place.txt; \
	done

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Count by kind, clusters by unit and the largest distance from any cell to
# each kind, on the routed layout
compact-check-spares: compact-finish
	scripts/check_spares.py $(COMPACT_BUILD_DIR)/6_final.def

# CI reads the derivative's configuration against the locked limits.
compact-lock:
	signoff run $(compact_CONFIG) --only lock --out build/signoff/ci_compact_lock

# The check must refuse the layout with clusters removed and pass the real one.
test-spares: compact-cts
	tests/spares/spare_faults.sh $(COMPACT_BUILD_DIR)/4_cts.def build/spare_faults

# The spare cells marked in the committed picture of release 1.4: 42
# clusters of 15 cells
$(compact_MARKS): $(COMPACT_BUILD_DIR)/6_final.def
	$(call cell_record,$<,$@,spare_[A-Za-z0-9_]+,630,spare cells: 42 clusters of 15)

# Worst setup path of each class at SS on the routed layouts of releases
# 1.2 and 1.4, with their SPEF
compact-paths: compact-finish gated-finish
	@for layout in gated compact; do \
	  dir=$(COMPACT_STUDY)/$$layout; build=build/$$layout/ccu; mkdir -p $$dir; \
	  { $(call path_classes,$$build/6_final.def,$$build/6_final.spef,$$dir/paths_routed,$$layout routed$(comma) setup endpoints at SS within 600 ps); } || exit 1; \
	  cat $$dir/paths_routed.txt; \
	done
