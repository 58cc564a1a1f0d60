# ============================================================================
# port_reset.mk   Port handshakes around resets in mid-traffic
# ============================================================================
# SRC is a patched copy of the sources: release 1.3's by default, or
# SRC=build/gated/src for release 1.2. This file must be included after
# gated.mk and grade.mk, whose copies it names.

SRC             ?= $(GRADE_SRC)
PORT_RESET_DIR  := build/port_reset
PORT_RESET_COPY := $(if $(filter $(GRADE_SRC),$(SRC)),grade-src,$(if $(filter $(GATED_SRC),$(SRC)),gated-src))

# Release 1.3's ready leaves the port slice, release 1.2's the primitive input
PORT_RESET_FAULT := $(if $(filter $(GRADE_SRC),$(SRC)),tests/port_reset/slice_ready_not_gated.patch,tests/port_reset/ready_not_gated.patch)

.PHONY: check-port-reset test-port-reset

check-port-reset: $(PORT_RESET_COPY)
	scripts/check_port_reset.sh --src $(SRC) --work $(PORT_RESET_DIR)/check

# The ungated ready must be refused, and the clean copy must pass.
test-port-reset: $(PORT_RESET_COPY)
	tests/seeded_faults.sh --check scripts/check_port_reset.sh --src $(SRC) --work $(PORT_RESET_DIR)/seeded \
	  --fault $(PORT_RESET_FAULT) '^PORT RESET FAIL: (.*; )?s_prim [0-9]+ handshakes in reset'
