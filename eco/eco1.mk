# ============================================================================
# eco1.mk   ECO 1 on the routed database of release 1.0
# ============================================================================
# Release 1.0 is built by the main Makefile from the committed sources. ECO 1
# patches a copy of those sources, synthesizes it, and edits the routed
# database of release 1.0 in build/eco1/ccu.

ECO_DIR        := build/eco1
ECO_PATCH      := eco/eco_1.patch
ECO_SRC        := $(ECO_DIR)/src
ECO_SYNTH_DIR  := $(ECO_DIR)/synth
ECO_NETLIST    := $(ECO_SYNTH_DIR)/ccu.v
ECO_BUILD_DIR  := $(ECO_DIR)/ccu
ECO_HANDOFF    := $(ECO_DIR)/handoff
ECO_RTL_FILES  := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
FROZEN_SOURCES := $(RTL_FILES) $(wildcard tb/*.sv tb/*.f tb/*.sh model/*.py tests/*.py tests/*.sv) design.json

.PHONY: eco-src eco-synth

# ----------------------------------------------------------------------------
# Patched sources and synthesis
# ----------------------------------------------------------------------------

eco-src:
	$(call stage,$(ECO_SRC)/stamp,$(ECO_PATCH) eco/sources.sh $(FROZEN_SOURCES),$(ECO_SRC)/design.json,eco/sources.sh $(ECO_PATCH) $(ECO_SRC))

# The synthesis stage of the main Makefile, pointed at the patched copy
eco-synth: eco-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"

# ----------------------------------------------------------------------------
# Layout ECO
# ----------------------------------------------------------------------------

.PHONY: eco-edit eco-place eco-route eco-finish eco-views eco-handoff eco-release-views \
        eco-check-lef eco-check-withdrawn eco-check-clock eco-check-clock-ff eco-check-vt \
        eco-check-four-state eco-check-scan eco-finish-layers eco-check-layout eco-drc-seed bench-ci-eco \
        check-release-sums

ECO_ENV       := BUILD_DIR=$(ECO_BUILD_DIR) NETLIST=$(ECO_NETLIST) HANDOFF_DIR=$(ECO_HANDOFF)
ECO_VIEWS     := $(ECO_BUILD_DIR)/ccu.lef $(ECO_BUILD_DIR)/ccu_ss.lib $(ECO_BUILD_DIR)/ccu_ff.lib \
                 $(ECO_BUILD_DIR)/6_final_func.sdc $(ECO_BUILD_DIR)/6_final_shift.sdc
ECO_HANDOFF_FILES := $(subst $(HANDOFF_DIR)/,$(ECO_HANDOFF)/,$(HANDOFF_FILES))
CELL_LEFS     := $(addprefix $(KIT_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
                 asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef)
CELL_LIBS     := $(foreach family,AO OA SIMPLE INVBUF,$(foreach vt,L R SL,\
                 $(wildcard $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)VT_SS_nldm_2*.lib.gz)))

# The edit compares the routed netlist of release 1.0 with the new synthesis.
eco-edit: finish eco-synth
	$(call stage,$(ECO_BUILD_DIR)/edit.stamp,$(BUILD_DIR)/finish.stamp $(ECO_SYNTH_DIR)/stamp eco/cone_copy.py,$(ECO_BUILD_DIR)/eco_edit.tcl,\
	  python3 eco/cone_copy.py --new $(ECO_NETLIST) --routed $(BUILD_DIR)/6_final.v \
	    --lef $(CELL_LEFS) --liberty $(CELL_LIBS) \
	    --tcl $(ECO_BUILD_DIR)/eco_edit.tcl --report $(ECO_BUILD_DIR)/eco_edit.txt)

eco-place: eco-edit
	$(call stage,$(ECO_BUILD_DIR)/place.stamp,$(ECO_BUILD_DIR)/edit.stamp $(BACKEND_SCRIPTS) eco/eco_place.tcl,$(ECO_BUILD_DIR)/5_eco_place.odb,\
	  $(ECO_ENV) RELEASE_DIR=$(BUILD_DIR) ECO_EDIT=$(ECO_BUILD_DIR)/eco_edit.tcl \
	    $(PNR) -log $(ECO_BUILD_DIR)/eco_place.log eco/eco_place.tcl)

eco-route: private THREADS := 8
eco-route: eco-place
	$(call stage,$(ECO_BUILD_DIR)/route.stamp,$(ECO_BUILD_DIR)/place.stamp $(BACKEND_SCRIPTS) eco/eco_route.tcl,$(ECO_BUILD_DIR)/5_route.odb,\
	  $(ECO_ENV) $(PNR) -log $(ECO_BUILD_DIR)/eco_route.log eco/eco_route.tcl)

# The stages after routing are release 1.0's own, on the ECO's folder.
eco-finish: eco-route
	$(call stage,$(ECO_BUILD_DIR)/finish.stamp,$(ECO_BUILD_DIR)/route.stamp $(BACKEND_SCRIPTS) flow/finish.tcl flow/check_scan_enable.tcl $(SHIFT_SDC) flow/merge_gds.py,$(ECO_BUILD_DIR)/6_final.def $(ECO_BUILD_DIR)/6_final.spef $(ECO_BUILD_DIR)/6_final.gds,\
	  $(ECO_ENV) $(PNR) -log $(ECO_BUILD_DIR)/finish.log flow/finish.tcl)

eco-views: eco-finish
	$(call stage,$(ECO_BUILD_DIR)/views.stamp,$(ECO_BUILD_DIR)/finish.stamp $(BACKEND_SCRIPTS) flow/views.tcl $(SDC) $(SHIFT_SDC),$(ECO_VIEWS),\
	  for corner in ss ff; do for mode in func shift model; do \
	    $(ECO_ENV) CORNER=$$corner MODE=$$mode $(PNR) -log $(ECO_BUILD_DIR)/views_$${mode}_$$corner.log flow/views.tcl || exit 1; \
	  done; done)

eco-handoff: eco-views
	$(call stage,$(ECO_BUILD_DIR)/handoff.stamp,$(ECO_BUILD_DIR)/views.stamp flow/extract.tcl scripts/check_lef.py flow/setup_kit.sh doc/macro_map.rst,$(ECO_HANDOFF_FILES),\
	  mkdir -p $(ECO_HANDOFF) && \
	  scripts/check_lef.py $(ECO_BUILD_DIR)/ccu.lef && \
	  for corner in ss ff; do $(ECO_ENV) CORNER=$$corner $(PNR) -log $(ECO_BUILD_DIR)/extract_$$corner.log flow/extract.tcl || exit 1; done && \
	  cp $(ECO_BUILD_DIR)/6_final.gds $(ECO_HANDOFF)/ccu.gds && \
	  cp $(ECO_BUILD_DIR)/ccu.lef $(ECO_BUILD_DIR)/ccu_ss.lib $(ECO_BUILD_DIR)/ccu_ff.lib $(ECO_HANDOFF)/ && \
	  cp $(ECO_BUILD_DIR)/6_final.v $(ECO_HANDOFF)/ccu.v && \
	  cp $(ECO_BUILD_DIR)/6_final_func.sdc $(ECO_HANDOFF)/ccu_func.sdc && \
	  cp $(ECO_BUILD_DIR)/6_final_shift.sdc $(ECO_HANDOFF)/ccu_shift.sdc && \
	  cp flow/setup_kit.sh doc/macro_map.rst $(ECO_HANDOFF)/)
	BUILD_DIR=$(ECO_BUILD_DIR) scripts/handoff_manifest.sh $(ECO_HANDOFF)

# Copies the ECO's LEF and Liberty into views/eco_1/ for the release commit.
eco-release-views: eco-handoff
	mkdir -p views/eco_1
	cp $(ECO_HANDOFF)/ccu.lef $(ECO_HANDOFF)/ccu_ss.lib $(ECO_HANDOFF)/ccu_ff.lib views/eco_1/

eco-check-lef: eco-views
	scripts/check_lef.py $(ECO_BUILD_DIR)/ccu.lef views/eco_1/ccu.lef

# ----------------------------------------------------------------------------
# Project checks on the ECO layout
# ----------------------------------------------------------------------------

eco-check-withdrawn: eco-finish
	scripts/check_withdrawn.sh $(ECO_NETLIST) $(ECO_BUILD_DIR)/6_final.v

eco-check-clock: eco-finish
	BUILD_DIR=$(ECO_BUILD_DIR) openroad -exit -no_init -no_splash scripts/report_clock.tcl

eco-check-clock-ff: eco-finish
	BUILD_DIR=$(ECO_BUILD_DIR) CLOCK_CORNER=FF openroad -exit -no_init -no_splash scripts/report_clock.tcl

eco-check-vt: eco-finish
	scripts/check_vt_share.py $(ECO_BUILD_DIR)/6_final.v

eco-check-four-state: eco-src
	DESIGN_JSON=$(ECO_SRC)/design.json scripts/check_four_state.sh

eco-check-scan: eco-finish
	SCAN_NETLIST=$(ECO_BUILD_DIR)/6_final.v scripts/check_scan_shift.sh

eco-finish-layers: eco-finish
	$(call layer_record,$(ECO_BUILD_DIR),6_final,finish)

eco-check-layout: eco-finish-layers
	scripts/check_layout.py --placed $(ECO_BUILD_DIR)/6_final.def --layers $(ECO_BUILD_DIR)/6_final_layers.txt \
	  --floorplan $(BUILD_DIR)/1_floorplan.def

# The sign-off's DRC reads a share of the die's windows in a run. This reads
# the ECO layout once more with another seed.
DRC_SEED ?= 2

eco-drc-seed: eco-finish
	signoff run signoff/ccu_eco1.toml --only drc --seed $(DRC_SEED) --out build/signoff/eco1_drc_seed$(DRC_SEED)

bench-ci-eco: eco-src
	cd $(ECO_SRC) && python3 -m pytest -q tests
	signoff run signoff/ccu_eco1.toml --only $(FUNCTION_CHECKS) --out build/signoff/ci_eco1

# Release 1.0's hand-off files, rebuilt, against the sums of its run record
check-release-sums: handoff
	cd $(HANDOFF_DIR) && sha256sum --strict -c $(CURDIR)/runs/release_1_0.sha256

# The committed frozen table must be the one that the ECO's record gives.
eco-frozen: eco-place
	python3 eco/frozen_except.py $(ECO_BUILD_DIR)/eco_cells.txt $(ECO_DIR)/frozen.toml
	diff signoff/ccu_eco1.frozen.toml $(ECO_DIR)/frozen.toml || { \
	  echo "eco-frozen: signoff/ccu_eco1.frozen.toml differs from the ECO's record"; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off of ECO 1
# ----------------------------------------------------------------------------

ECO_SIGNOFF_LOG    := build/signoff/ccu_eco1.log

.PHONY: eco-frozen signoff-eco1

ECO_CHECKS := eco-frozen eco-check-withdrawn eco-check-clock eco-check-clock-ff eco-check-vt \
              eco-check-four-state eco-check-scan eco-check-layout

signoff-eco1: eco-handoff
	$(call signoff_recipe,signoff-eco1,$(ECO_CHECKS),signoff/ccu_eco1.toml,$(ECO_SIGNOFF_LOG),$(ECO_BUILD_DIR),$(ECO_HANDOFF))

# The committed picture of the ECO layout, with the ECO's cells in black
.PHONY: eco-pictures

eco-pictures: eco-finish
	flow/picture_units.py $(ECO_BUILD_DIR)/6_final.def doc/images/ccu_eco1.png --scale 4.5 \
	  --mark $(ECO_BUILD_DIR)/eco_cells.txt

# Worst setup at SS and hold at FF through the cells that the ECO added
.PHONY: eco-paths

eco-paths: eco-finish
	BUILD_DIR=$(ECO_BUILD_DIR) PATH_CORNER=SS openroad -exit -no_init -no_splash scripts/report_eco_paths.tcl
	BUILD_DIR=$(ECO_BUILD_DIR) PATH_CORNER=FF openroad -exit -no_init -no_splash scripts/report_eco_paths.tcl
