# ============================================================================
# gating_check.mk   Macro clock gates against their chip enables
# ============================================================================
# Release 1.2's bench cannot see a gate that opens too often, so each of the
# 14 gates is checked apart from it, on the RTL and on a flat netlist.

GATING_DIR     := build/gating
GATING_FAULTS  := build/gating_faults

.PHONY: check-gating check-gating-netlist check-gating-grade test-gating

check-gating: gated-src
	scripts/check_gating.sh --src $(GATED_SRC) --work $(GATING_DIR)/rtl

# Release 1.2's routed netlist, by the name of its notice and run record
check-gating-netlist: gated-check-gating-netlist

# Release 1.3's RTL, from the speed grade's patched copy
check-gating-grade: grade-src
	scripts/check_gating.sh --src $(GRADE_SRC) --work $(GATING_DIR)/grade

# Every seeded gate fault must be refused, and the clean RTL must pass.
test-gating: gated-src
	tests/seeded_faults.sh --check scripts/check_gating.sh --src $(GATED_SRC) --work $(GATING_FAULTS) \
	  --fault tests/gating/gate_tied_open.patch          '^GATING FAIL: c1_l1b0 [0-9]+ edges with the chip enable low$$' \
	  --fault tests/gating/gate_other_copy.patch         '^GATING FAIL: c0_l23 [0-9]+ edges with the chip enable low$$' \
	  --fault tests/gating/gate_other_copy_written.patch '^GATING FAIL: c1_l0b2 [0-9]+ edges with the chip enable low$$'
