# ============================================================================
# extract.tcl   Hand-off parasitics of the routed block, one RC corner
# ============================================================================

set corner      $::env(CORNER)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# The corner's Liberty is loaded because the extraction splits wires at the
# pins that the timer sees. Without it the wires come out in other pieces
# than those of the final stage, and port paths move by up to 9 ps.
read_db $::env(BUILD_DIR)/6_final.odb
set timing_corners [list $corner]
source [file join [file dirname [info script]] corners.tcl]
source $kit_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# SS is timed with maximum RC and FF with minimum RC. ASAP7 ships a single
# model in its rules file, so both corners extract model 0 and the two files
# hold the same parasitics. Each is still written in a session of its own, so
# that a kit with real RC corners needs only a new index here.
set rc_model [dict get {ss 0 ff 0} $corner]
define_process_corner -ext_model_index $rc_model $corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $handoff_dir/ccu_$corner.spef
puts "extract: ccu_$corner.spef with RC model $rc_model"
