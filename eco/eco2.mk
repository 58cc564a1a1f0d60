# ============================================================================
# eco2.mk   Release 1.5, ECO 2 on the routed database of release 1.4
# ============================================================================
# ECO 2 answers unmapped register words with SLVERR and reads ID 0x0CC00003.
# The patch goes on a copy of release 1.2's patched sources, which release
# 1.4 lays out. The copy is synthesized for the sign-off's equivalence check
# only; the layout is release 1.4's routed database with spare cells
# reconnected in the metal layers, in build/eco2/ccu.

ECO2_DIR        := build/eco2
ECO2_PATCH      := eco/eco_2.patch
ECO2_SRC        := $(ECO2_DIR)/src
ECO2_SYNTH_DIR  := $(ECO2_DIR)/synth
ECO2_BUILD_DIR  := $(ECO2_DIR)/ccu
ECO2_HANDOFF    := $(ECO2_DIR)/handoff
ECO2_RTL_FILES  := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-src eco2-synth

# ----------------------------------------------------------------------------
# Patched sources and synthesis
# ----------------------------------------------------------------------------

eco2-src:
	$(call stage,$(ECO2_SRC)/stamp,$(ECO_PATCH) $(GATED_PATCH) $(ECO2_PATCH) eco/sources.sh gated/sources.sh eco/eco2_sources.sh $(FROZEN_SOURCES),$(ECO2_SRC)/design.json,\
	  eco/eco2_sources.sh $(ECO_PATCH) $(GATED_PATCH) $(ECO2_PATCH) $(ECO2_SRC))

# The synthesis stage of the main Makefile, pointed at the patched copy
eco2-synth: eco2-src
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

.PHONY: eco2-route eco2-finish

# The stage reads a copy of release 1.4's routed database, reconnects spare
# cells as the change list gives, and routes the touched nets again on the
# lowest layers that reach them.
ECO2_CHANGES   := eco/eco_2_changes.tsv
ECO2_TOP_LAYER := M3
ECO_LAYERS_HOOK := tools/eco_net_layers.tcl
ECO2_ENV       := BUILD_DIR=$(ECO2_BUILD_DIR) NETLIST=$(ECO2_SYNTH_DIR)/ccu.v HANDOFF_DIR=$(ECO2_HANDOFF)

eco2-route: private THREADS := 8
eco2-route: compact-finish
	$(call stage,$(ECO2_BUILD_DIR)/route.stamp,$(COMPACT_BUILD_DIR)/finish.stamp $(BACKEND_SCRIPTS) eco/eco2_stage.tcl eco/eco2_nets.py eco/check_changes.py $(ECO2_CHANGES) $(ECO_LAYERS_HOOK),$(ECO2_BUILD_DIR)/5_route.odb $(ECO2_BUILD_DIR)/eco_spares.tsv $(ECO2_BUILD_DIR)/eco_nets.tsv,\
	  eco/check_changes.py $(COMPACT_BUILD_DIR)/6_final.v $(ECO2_CHANGES) '$(KIT_DIR)/lib/NLDM/*_SS_*.lib.gz' \
	    > $(ECO2_BUILD_DIR)/check_changes.log && \
	  cp $(COMPACT_BUILD_DIR)/6_final.odb $(ECO2_BUILD_DIR)/4_start.odb && \
	  $(ECO2_ENV) ECO_CHANGES=$(ECO2_CHANGES) ECO_TOP_LAYER=$(ECO2_TOP_LAYER) ECO_LAYERS_HOOK=$(ECO_LAYERS_HOOK) \
	    $(PNR) -log $(ECO2_BUILD_DIR)/eco2_stage.log eco/eco2_stage.tcl && \
	  eco/eco2_nets.py $(ECO2_BUILD_DIR)/eco_nets.txt $(COMPACT_BUILD_DIR)/6_final.def $(ECO2_BUILD_DIR)/5_route.def \
	    > $(ECO2_BUILD_DIR)/eco_nets.tsv)

# The stage after routing is release 1.0's own, on the ECO's folder.
eco2-finish: eco2-route
	$(call stage,$(ECO2_BUILD_DIR)/finish.stamp,$(ECO2_BUILD_DIR)/route.stamp $(BACKEND_SCRIPTS) flow/finish.tcl flow/check_scan_enable.tcl $(SHIFT_SDC) flow/merge_gds.py,$(ECO2_BUILD_DIR)/6_final.def $(ECO2_BUILD_DIR)/6_final.spef $(ECO2_BUILD_DIR)/6_final.gds,\
	  $(ECO2_ENV) $(PNR) -log $(ECO2_BUILD_DIR)/finish.log flow/finish.tcl)

# The change list is evaluated on release 1.4's routed netlist before the
# stage edits anything, and a list with one input moved must be refused.
.PHONY: test-changes

test-changes: compact-finish
	mkdir -p build/changes_faults
	sed 's/^\(r_not_2_3 .*\)_0305_/\1_0306_/' $(ECO2_CHANGES) > build/changes_faults/moved_input.tsv
	! cmp -s $(ECO2_CHANGES) build/changes_faults/moved_input.tsv
	if eco/check_changes.py $(COMPACT_BUILD_DIR)/6_final.v build/changes_faults/moved_input.tsv \
	     '$(KIT_DIR)/lib/NLDM/*_SS_*.lib.gz' > build/changes_faults/moved_input.log; then \
	  echo "test-changes: a change list with one input moved was not refused"; exit 1; fi
	grep 'r_error next state differs' build/changes_faults/moved_input.log
	eco/check_changes.py $(COMPACT_BUILD_DIR)/6_final.v $(ECO2_CHANGES) '$(KIT_DIR)/lib/NLDM/*_SS_*.lib.gz' | tail -1

eco2-finish-layers: eco2-finish
	$(call layer_record,$(ECO2_BUILD_DIR),6_final,finish)

# ----------------------------------------------------------------------------
# Views and hand-off
# ----------------------------------------------------------------------------

.PHONY: eco2-finish-layers eco2-views eco2-handoff eco2-release-views

ECO2_VIEWS         := $(ECO2_BUILD_DIR)/ccu.lef $(ECO2_BUILD_DIR)/ccu_ss.lib $(ECO2_BUILD_DIR)/ccu_ff.lib \
                      $(ECO2_BUILD_DIR)/6_final_func.sdc $(ECO2_BUILD_DIR)/6_final_shift.sdc
ECO2_HANDOFF_FILES := $(subst $(HANDOFF_DIR)/,$(ECO2_HANDOFF)/,$(HANDOFF_FILES))

eco2-views: eco2-finish
	$(call stage,$(ECO2_BUILD_DIR)/views.stamp,$(ECO2_BUILD_DIR)/finish.stamp $(BACKEND_SCRIPTS) flow/views.tcl $(SDC) $(SHIFT_SDC),$(ECO2_VIEWS),\
	  for corner in ss ff; do for mode in func shift model; do \
	    $(ECO2_ENV) CORNER=$$corner MODE=$$mode $(PNR) -log $(ECO2_BUILD_DIR)/views_$${mode}_$$corner.log flow/views.tcl || exit 1; \
	  done; done)

eco2-handoff: eco2-views
	$(call stage,$(ECO2_BUILD_DIR)/handoff.stamp,$(ECO2_BUILD_DIR)/views.stamp flow/extract.tcl scripts/check_lef.py flow/setup_kit.sh doc/macro_map.rst,$(ECO2_HANDOFF_FILES),\
	  mkdir -p $(ECO2_HANDOFF) && \
	  scripts/check_lef.py $(ECO2_BUILD_DIR)/ccu.lef && \
	  for corner in ss ff; do $(ECO2_ENV) CORNER=$$corner $(PNR) -log $(ECO2_BUILD_DIR)/extract_$$corner.log flow/extract.tcl || exit 1; done && \
	  cp $(ECO2_BUILD_DIR)/6_final.gds $(ECO2_HANDOFF)/ccu.gds && \
	  cp $(ECO2_BUILD_DIR)/ccu.lef $(ECO2_BUILD_DIR)/ccu_ss.lib $(ECO2_BUILD_DIR)/ccu_ff.lib $(ECO2_HANDOFF)/ && \
	  cp $(ECO2_BUILD_DIR)/6_final.v $(ECO2_HANDOFF)/ccu.v && \
	  cp $(ECO2_BUILD_DIR)/6_final_func.sdc $(ECO2_HANDOFF)/ccu_func.sdc && \
	  cp $(ECO2_BUILD_DIR)/6_final_shift.sdc $(ECO2_HANDOFF)/ccu_shift.sdc && \
	  cp flow/setup_kit.sh doc/macro_map.rst $(ECO2_HANDOFF)/)
	BUILD_DIR=$(ECO2_BUILD_DIR) scripts/handoff_manifest.sh $(ECO2_HANDOFF)

# The abstract stays release 1.4's. Each Liberty view that differs from
# release 1.4's is copied into views/1_5/ for the release commit.
eco2-release-views: eco2-handoff
	mkdir -p views/1_5
	for view in ccu_ss.lib ccu_ff.lib; do cp $(ECO2_HANDOFF)/$$view views/1_5/; done

# ----------------------------------------------------------------------------
# Own checks on the ECO layout
# ----------------------------------------------------------------------------

.PHONY: eco2-check-withdrawn eco2-check-clock eco2-check-clock-ff eco2-check-vt eco2-check-four-state \
        eco2-check-scan eco2-check-layout eco2-check-abstract eco2-check-gating eco2-check-gating-netlist \
        eco2-paths-gates eco2-paths eco2-cells eco2-drc-seed eco2-drc-windows bench-ci-eco2 \
        eco2-equiv signoff-eco2

ECO2_REPORT_ENV := BUILD_DIR=$(ECO2_BUILD_DIR)

eco2-check-withdrawn: eco2-finish eco2-synth
	scripts/check_withdrawn.sh $(ECO2_SYNTH_DIR)/ccu.v $(ECO2_BUILD_DIR)/6_final.v

eco2-check-clock: eco2-finish
	$(ECO2_REPORT_ENV) MACRO_GATES=14 openroad -exit -no_init -no_splash scripts/report_clock.tcl

eco2-check-clock-ff: eco2-finish
	$(ECO2_REPORT_ENV) MACRO_GATES=14 CLOCK_CORNER=FF openroad -exit -no_init -no_splash scripts/report_clock.tcl

eco2-check-vt: eco2-finish
	scripts/check_vt_share.py --by-unit $(ECO2_BUILD_DIR)/6_final.v

eco2-check-four-state: eco2-src
	DESIGN_JSON=$(ECO2_SRC)/design.json scripts/check_four_state.sh

eco2-check-scan: eco2-finish
	SCAN_NETLIST=$(ECO2_BUILD_DIR)/6_final.v scripts/check_scan_shift.sh

eco2-check-layout: eco2-finish-layers
	scripts/check_layout.py --placed $(ECO2_BUILD_DIR)/6_final.def --layers $(ECO2_BUILD_DIR)/6_final_layers.txt \
	  --floorplan $(COMPACT_BUILD_DIR)/1_floorplan.def $(compact_LAYOUT_ARGS)

# The abstract of release 1.5 must be release 1.4's, byte for byte.
eco2-check-abstract: eco2-handoff
	cmp $(ECO2_HANDOFF)/ccu.lef views/1_4/ccu.lef
	@echo "eco2-check-abstract: the LEF of release 1.5 equals release 1.4's"

eco2-check-gating: eco2-src
	scripts/check_gating.sh --src $(ECO2_SRC) --work $(GATING_DIR)/eco2

eco2-check-gating-netlist: eco2-finish
	scripts/check_gating.sh --src $(ECO2_SRC) --netlist $(ECO2_BUILD_DIR)/6_final.v --work $(GATING_DIR)/eco2_netlist

eco2-paths-gates: eco2-finish
	$(ECO2_REPORT_ENV) PATH_CORNER=SS openroad -exit -no_init -no_splash scripts/report_gate_paths.tcl
	$(ECO2_REPORT_ENV) PATH_CORNER=FF openroad -exit -no_init -no_splash scripts/report_gate_paths.tcl

# The spares that the ECO used, as the picture and the path report read them
$(ECO2_BUILD_DIR)/eco_cells.txt: $(ECO2_BUILD_DIR)/eco_spares.tsv $(ECO2_CHANGES)
	awk 'NR > 1 {print "added", $$1}' $< > $@
	gates=$$(grep -cvE '^[[:space:]]*(#|$$)' $(ECO2_CHANGES)); \
	[[ $$(wc -l < $@) == $$gates ]] || { echo "$$gates spare cells expected in $<"; rm -f $@; exit 1; }

eco2-cells: eco2-route $(ECO2_BUILD_DIR)/eco_cells.txt

# Worst setup at SS and hold at FF through each spare that the ECO used, in
# both modes
eco2-paths: eco2-finish eco2-cells
	for mode in func shift; do for corner in SS FF; do \
	  $(ECO2_REPORT_ENV) SDC=constraints/ccu_$$mode.sdc PATH_MODE=$$mode PATH_CORNER=$$corner EACH_CELL=1 \
	    openroad -exit -no_init -no_splash scripts/report_eco_paths.tcl || exit 1; \
	done; done

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

.PHONY: eco2-picture

ECO2_PICTURE := doc/images/ccu_eco2_regfile.png

# The window is the used spares and the touched nets' wires, and each spare
# cluster of the record is drawn enlarged below it.
eco2-picture: eco2-finish
	flow/picture_eco.py $(ECO2_BUILD_DIR)/6_final.def $(ECO2_BUILD_DIR)/eco_spares.tsv \
	  $(ECO2_BUILD_DIR)/eco_nets.txt $(ECO2_PICTURE) --before $(COMPACT_BUILD_DIR)/6_final.def \
	  --scale 14 --title "Release 1.5, ECO 2 in the register file region"

ECO2_MASKS        = $(ECO2_DIR)/masks.rst
ECO2_SPARE_RECORD = $(ECO2_BUILD_DIR)/eco_spares.tsv

# The record test reads the ECO's layout and record unless given others
SPARE_RECORD_DEF ?= $(ECO2_BUILD_DIR)/6_final.def
SPARE_RECORD     ?= $(ECO2_SPARE_RECORD)

.PHONY: eco2-check-masks test-masks eco2-check-spares test-spares-record test-spares-record-ci

# ----------------------------------------------------------------------------
# Mask set
# ----------------------------------------------------------------------------

# Every front-end and marker layer must equal release 1.4's, and the changed
# metal and via layers are the masks that the change notice lists.
eco2-check-masks: compact-finish eco2-finish
	$(PYTHON_EXE) scripts/check_masks.py $(COMPACT_BUILD_DIR)/6_final.gds $(ECO2_BUILD_DIR)/6_final.gds \
	  --write-table $(ECO2_MASKS)

# The check must refuse release 1.4's layout with one cell moved and pass a
# copy of it.
test-masks: compact-finish
	tests/masks/mask_faults.sh $(COMPACT_BUILD_DIR)/6_final.gds build/mask_faults

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Exactly the recorded spares are connected, and what is left is counted by
# kind and region.
eco2-check-spares: eco2-finish
	scripts/check_spares.py $(ECO2_BUILD_DIR)/6_final.def --record $(ECO2_SPARE_RECORD)

# The check must refuse the record with a row dropped, and release 1.4's
# layout with one spare connected and an empty record. The ECO is built only
# when its own layout is the one tested.
test-spares-record: compact-finish $(if $(filter $(ECO2_BUILD_DIR)/%,$(SPARE_RECORD_DEF)),eco2-finish)
	tests/spares/record_faults.sh $(SPARE_RECORD_DEF) $(SPARE_RECORD) $(COMPACT_BUILD_DIR)/6_final.def \
	  build/spare_record_faults

# CI has no routed layout of the ECO, so the record test runs on release
# 1.4's clock tree stage with one spare connected by a text edit and its
# record written beside it.
SPARE_RECORD_CI := build/spare_record_ci

test-spares-record-ci: compact-cts
	mkdir -p $(SPARE_RECORD_CI)
	tests/spares/connect_spare.py $(COMPACT_BUILD_DIR)/4_cts.def $(SPARE_RECORD_CI)/eco.def \
	  spare_regfile_0_nand2_0/A=spare_regfile_0_flop/SI > $(SPARE_RECORD_CI)/eco.edit
	printf 'instance\tkind\tcluster\ttarget\tdistance_um\nspare_regfile_0_nand2_0\tnand2\tregfile_0\ttest\t0.0\n' \
	  > $(SPARE_RECORD_CI)/eco.tsv
	tests/spares/record_faults.sh $(SPARE_RECORD_CI)/eco.def $(SPARE_RECORD_CI)/eco.tsv $(COMPACT_BUILD_DIR)/4_cts.def \
	  $(SPARE_RECORD_CI)/faults

# ----------------------------------------------------------------------------
# CI and whole sign-off
# ----------------------------------------------------------------------------

# CI runs the patched model's tests and the lock, design and bench checks of
# the patched copy. Mutants and coverage run in the whole sign-off alone.
bench-ci-eco2: eco2-src
	cd $(ECO2_SRC) && python3 -m pytest -q tests
	signoff run signoff/ccu_eco2.toml --only lock,design,bench --out build/signoff/ci_eco2

# Hand-made mutants of the unmapped decode and the error flops on the patched
# copy, since the sign-off's draw of 50 mutants put none there. Each must
# fail some bench run, and the copy without a mutant must pass every run.
.PHONY: eco2-hand-mutants
eco2-hand-mutants: eco2-src
	HAND_SOURCE=$(ECO2_SRC) HAND_PATCHES=tests/mutants_eco2 HAND_TOP=$(ECO2_DIR)/hand_mutants HAND_JOBS=7 \
	  scripts/run_hand_mutants.sh

# The project's own proof of the ECO netlist against the patched RTL,
# outside CI
eco2-equiv: eco2-finish eco2-synth
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)" \
	  EQUIV_NETLIST=$(ECO2_BUILD_DIR)/6_final.v EQUIV_DIR=$(ECO2_DIR)/equiv

# The sign-off's DRC reads a share of the die's windows in a run. This reads
# the ECO layout once more with each seed of DRC_SEED.
eco2-drc-seed: eco2-finish
	for seed in $(DRC_SEED); do \
	  signoff run signoff/ccu_eco2.toml --only drc --seed $$seed --out build/signoff/eco2_drc_seed$$seed || exit 1; \
	done

# The DRC windows of the whole sign-off and of each further seed that hold
# each spare that the ECO used
eco2-drc-windows: eco2-finish eco2-cells
	$(PYTHON_EXE) eco/drc_windows.py --each $(ECO2_BUILD_DIR)/eco_cells.txt $(ECO2_BUILD_DIR)/6_final.def \
	  build/signoff/ccu_eco2/drc $(foreach seed,$(DRC_SEED),build/signoff/eco2_drc_seed$(seed)/drc)

ECO2_CHECKS := eco2-check-withdrawn eco2-check-clock eco2-check-clock-ff eco2-check-vt eco2-check-four-state \
               eco2-check-scan eco2-check-layout eco2-check-abstract eco2-paths-gates eco2-paths \
               eco2-check-gating eco2-check-gating-netlist eco2-check-spares test-spares-record \
               eco2-check-masks test-masks test-changes

# The sign-off reads the synthesis of the patched copy as files.synth.
signoff-eco2: eco2-handoff eco2-finish-layers eco2-synth
	$(call signoff_recipe,signoff-eco2,$(ECO2_CHECKS),signoff/ccu_eco2.toml,build/signoff/ccu_eco2.log,$(ECO2_BUILD_DIR),$(ECO2_HANDOFF))
