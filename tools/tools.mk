# ============================================================================
# tools.mk   Commands of the synthesis, layout and check tools
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

SYNTH_TOOL    := gatesyn
PNR_TOOL      := laypnr
EQUIV_TOOL    := eqcheck

SYNTH_THREADS ?= 8
THREADS       ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk

# Arguments: kit folder, output folder, SDC, threads, then the RTL in order.
SYNTH_RUN = nice $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
              $(KIT_DIR) $(SYNTH_DIR) $(SDC) $(SYNTH_THREADS) $(RTL_FILES) \
              > $(SYNTH_DIR)/synth.log 2>&1 \
            || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The router takes OpenROAD's command line and reads its settings from the
# environment that the Makefile exports.
PNR = nice $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQUIV_SCRIPTS := tools/eqcheck.sh tools/tools.mk

# Arguments: netlist, synthesis folder, work folder, then the RTL in order.
EQUIV_RUN = nice tools/eqcheck.sh $(EQUIV_NETLIST) $(SYNTH_DIR) $(EQUIV_DIR) $(RTL_FILES)
