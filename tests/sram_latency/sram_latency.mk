# ============================================================================
# sram_latency.mk   SRAM read latency at the pyramid memory ports
# ============================================================================
# The root RTL is release 1.0's and 1.1's pyramid memory, build/gated/src the
# gated one of releases 1.2 to 1.5. This file must be included after
# gated.mk, whose copy it names, and uses the Makefile's copy of release 1.0.

SRAM_LATENCY_DIR    := build/sram_latency
SRAM_LATENCY_LINE   := '^SRAM LATENCY FAIL: [0-9]+ macro reads in 2 cycles; [0-9]+ flop reads in 2 cycles$$'
SRAM_LATENCY_FAULTS := --fault tests/sram_latency/extra_stage_after_lanes.patch  $(SRAM_LATENCY_LINE) \
                       --fault tests/sram_latency/extra_stage_after_select.patch $(SRAM_LATENCY_LINE)

.PHONY: check-sram-latency test-sram-latency

check-sram-latency: gated-src release-1-0-src
	scripts/check_sram_latency.sh --src $(RELEASE_1_0_SRC) --work $(SRAM_LATENCY_DIR)/root
	scripts/check_sram_latency.sh --src $(GATED_SRC) --work $(SRAM_LATENCY_DIR)/gated

# Each extra register stage must be refused on both forms, and the clean
# copies must pass.
test-sram-latency: gated-src release-1-0-src
	tests/seeded_faults.sh --check scripts/check_sram_latency.sh --src $(RELEASE_1_0_SRC) \
	  --work $(SRAM_LATENCY_DIR)/seeded_root $(SRAM_LATENCY_FAULTS)
	tests/seeded_faults.sh --check scripts/check_sram_latency.sh --src $(GATED_SRC) \
	  --work $(SRAM_LATENCY_DIR)/seeded_gated $(SRAM_LATENCY_FAULTS)
