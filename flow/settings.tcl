# ============================================================================
# settings.tcl   Paths, layers, threads and derivative settings of every stage
# ============================================================================

# Sourced by kit.tcl (stages up to spare insertion) and corners.tcl (the
# tree stage and after), so that both read one set of run settings.
set kit_dir       $::env(KIT_DIR)
set build_dir     $::env(BUILD_DIR)
set sdc_file      $::env(SDC)
set signal_layers M2-M7
set clock_layers  M4-M7
set_thread_count  $::env(THREADS)

# A derivative on another outline sets its die, regions and tree options in
# a file of its own, read by the stages that use them.
set layout_settings ""
if {[info exists ::env(LAYOUT_SETTINGS)]} {
  set layout_settings $::env(LAYOUT_SETTINGS)
}

proc source_layout_settings {} {
  if {$::layout_settings ne ""} {
    uplevel 1 [list source $::layout_settings]
  }
}
