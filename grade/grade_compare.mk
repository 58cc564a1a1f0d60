# ============================================================================
# grade_compare.mk   Release 1.3 descent and projection against release 1.2
# ============================================================================
# The released testbench cannot see two faults in the speed grade's new
# logic, so release 1.3's descent engine and projection run beside release
# 1.2's on the same inputs. This file names the copies of gated.mk and
# grade.mk, so it must be included after both.

GRADE_COMPARE_DIR    := build/grade_compare
GRADE_COMPARE_FAULTS := build/grade_compare_faults

.PHONY: check-grade-compare test-grade-compare

check-grade-compare: gated-src grade-src
	scripts/check_grade_compare.sh --base $(GATED_SRC) --src $(GRADE_SRC) --work $(GRADE_COMPARE_DIR)

# Both seeded faults must be refused, and the clean copy must pass.
test-grade-compare: gated-src grade-src
	tests/seeded_faults.sh --check scripts/check_grade_compare.sh --base $(GATED_SRC) --src $(GRADE_SRC) \
	  --work $(GRADE_COMPARE_FAULTS) \
	  --fault tests/grade/descent_shadow_slot.patch    '^GRADE COMPARE FAIL: descent differs in [0-9]+ of [0-9]+ runs$$' \
	  --fault tests/grade/projection_product_bit.patch '^GRADE COMPARE FAIL: projection differs in [0-9]+ of [0-9]+ runs$$'
