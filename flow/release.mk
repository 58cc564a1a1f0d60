# ============================================================================
# release.mk   Layout, hand-off and own checks of a later release
# ============================================================================
# $(eval $(call release_targets,NAME)) defines the targets NAME-synth to
# signoff-NAME for a release that runs release 1.0's stages on a patched copy
# of the sources. The release's make file sets these first:
#
#   NAME_SRC_TARGET   target that writes the patched copy
#   NAME_SRC          the patched copy
#   NAME_MAKE         the main Makefile's stages, pointed at its folders
#   NAME_PIN_TARGET   target that builds the floorplan whose pins it takes
#   NAME_SYNTH_DIR    synthesis folder
#   NAME_BUILD_DIR    layout folder
#   NAME_HANDOFF      hand-off folder
#   NAME_VIEWS        folder of the committed LEF and Liberty
#   NAME_CONFIG       sign-off configuration
#   NAME_ENV          settings of the report scripts (BUILD_DIR, SDC)
#   NAME_VT_ARGS      options of the SLVT share check
#   NAME_LAYOUT_ARGS  options of the layout check
#   NAME_PICTURE      committed picture, with the cells of NAME_MARKS marked
#   NAME_MARKS        record of the cells marked in the picture
#   NAME_MARK_LABEL   legend line of the marked cells
#   NAME_CHECKS       own checks of the whole sign-off

# Record of the cells of a DEF whose instance names match a pattern, as the
# picture marks them and the DRC windows read them. Arguments: DEF, record,
# name pattern, expected count, what the cells are.
define cell_record
	grep -oE '^ *- ($(3)) [A-Za-z]' $(1) | awk '{print "added", $$2}' > $(2)
	[[ $$(wc -l < $(2)) == $(4) ]] || { echo "$(5) expected in $(1)"; rm -f $(2); exit 1; }
endef

# The 14 macro clock gates and their buffers of a routed layout, for the
# picture and the DRC windows
define gate_cells
	$(call cell_record,$(1),$(2),sram_clock_gated_[0-9]+|u_mem\.u_clock_gate_c[01]_l[0-9a-z]+\.u_icg,28,gate cells: 14 gates and 14 buffers)
endef

define release_targets

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-finish $(1)-finish-layers $(1)-handoff $(1)-release-views \
        $(1)-check-withdrawn $(1)-check-clock $(1)-check-clock-ff $(1)-check-vt $(1)-check-four-state \
        $(1)-check-scan $(1)-check-layout $(1)-check-gating-netlist $(1)-paths-gates $(1)-drc-seed \
        $(1)-drc-windows $(1)-pictures bench-ci-$(1) $(1)-equiv signoff-$(1)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

$(1)-synth: $$($(1)_SRC_TARGET)
	$$($(1)_MAKE) synth

$(1)-floorplan $(1)-place $(1)-cts $(1)-finish $(1)-finish-layers $(1)-handoff: $(1)-%: $$($(1)_SRC_TARGET) $$($(1)_PIN_TARGET)
	$$($(1)_MAKE) $$*

$(1)-release-views: $(1)-handoff
	mkdir -p $$($(1)_VIEWS)
	cp $$($(1)_HANDOFF)/ccu.lef $$($(1)_HANDOFF)/ccu_ss.lib $$($(1)_HANDOFF)/ccu_ff.lib $$($(1)_VIEWS)/

# ----------------------------------------------------------------------------
# Own checks on the routed layout
# ----------------------------------------------------------------------------

$(1)-check-withdrawn: $(1)-finish
	scripts/check_withdrawn.sh $$($(1)_SYNTH_DIR)/ccu.v $$($(1)_BUILD_DIR)/6_final.v

# Insertion to flops and macro pins, traced through the 14 macro clock gates
$(1)-check-clock: $(1)-finish
	$$($(1)_ENV) MACRO_GATES=14 openroad -exit -no_init -no_splash scripts/report_clock.tcl

$(1)-check-clock-ff: $(1)-finish
	$$($(1)_ENV) MACRO_GATES=14 CLOCK_CORNER=FF openroad -exit -no_init -no_splash scripts/report_clock.tcl

$(1)-check-vt: $(1)-finish
	scripts/check_vt_share.py $$($(1)_VT_ARGS) $$($(1)_BUILD_DIR)/6_final.v

$(1)-check-four-state: $$($(1)_SRC_TARGET)
	DESIGN_JSON=$$($(1)_SRC)/design.json scripts/check_four_state.sh

$(1)-check-scan: $(1)-finish
	SCAN_NETLIST=$$($(1)_BUILD_DIR)/6_final.v scripts/check_scan_shift.sh

$(1)-check-layout: $(1)-finish-layers
	scripts/check_layout.py --placed $$($(1)_BUILD_DIR)/6_final.def --layers $$($(1)_BUILD_DIR)/6_final_layers.txt \
	  --floorplan $$($(1)_BUILD_DIR)/1_floorplan.def $$($(1)_LAYOUT_ARGS)

$(1)-check-gating-netlist: $(1)-finish
	scripts/check_gating.sh --src $$($(1)_SRC) --netlist $$($(1)_BUILD_DIR)/6_final.v --work $$(GATING_DIR)/$(1)_netlist

# Worst setup at SS and hold at FF into the gates' enables and the macro pins
$(1)-paths-gates: $(1)-finish
	$$($(1)_ENV) PATH_CORNER=SS openroad -exit -no_init -no_splash scripts/report_gate_paths.tcl
	$$($(1)_ENV) PATH_CORNER=FF openroad -exit -no_init -no_splash scripts/report_gate_paths.tcl

# The sign-off's DRC reads a share of the die's windows in a run. This reads
# the layout once more with each seed of DRC_SEED.
$(1)-drc-seed: $(1)-finish
	for seed in $$(DRC_SEED); do \
	  signoff run $$($(1)_CONFIG) --only drc --seed $$$$seed --out build/signoff/$(1)_drc_seed$$$$seed || exit 1; \
	done

$$($(1)_BUILD_DIR)/gate_cells.txt: $$($(1)_BUILD_DIR)/6_final.def
	$$(call gate_cells,$$<,$$@)

# The DRC windows of the whole sign-off and of each further seed that hold
# each gate and its buffer
$(1)-drc-windows: $(1)-finish $$($(1)_BUILD_DIR)/gate_cells.txt
	$$(PYTHON_EXE) eco/drc_windows.py --each $$($(1)_BUILD_DIR)/gate_cells.txt $$($(1)_BUILD_DIR)/6_final.def \
	  build/signoff/$$(basename $$(notdir $$($(1)_CONFIG)))/drc $$(foreach seed,$$(DRC_SEED),build/signoff/$(1)_drc_seed$$(seed)/drc)

$(1)-pictures: $(1)-finish $$($(1)_MARKS)
	flow/picture_units.py $$($(1)_BUILD_DIR)/6_final.def $$($(1)_PICTURE) --scale 4.5 \
	  --mark $$($(1)_MARKS) --mark-label "$$($(1)_MARK_LABEL)"

# CI runs the lock, design and bench checks. Mutants and coverage run in the
# whole sign-off alone.
bench-ci-$(1): $$($(1)_SRC_TARGET)
	signoff run $$($(1)_CONFIG) --only lock,design,bench --out build/signoff/ci_$(1)

# The project's own proof of the routed netlist against the patched RTL,
# outside CI
$(1)-equiv: $(1)-finish
	$$($(1)_MAKE) equiv EQUIV_NETLIST=$$($(1)_BUILD_DIR)/6_final.v EQUIV_DIR=$$(dir $$($(1)_BUILD_DIR))equiv

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------

signoff-$(1): $(1)-handoff
	$$(call signoff_recipe,signoff-$(1),$$($(1)_CHECKS),$$($(1)_CONFIG),build/signoff/$$(basename $$(notdir $$($(1)_CONFIG))).log,$$($(1)_BUILD_DIR),$$($(1)_HANDOFF))

endef
