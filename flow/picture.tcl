# ============================================================================
# picture.tcl   Picture of a placed or routed layout
# ============================================================================

set kit_dir   $::env(KIT_DIR)
set build_dir $::env(BUILD_DIR)

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_dir/lef/fakeram_256x64.lef

# DEF and PICTURE name another layout and image
set def_file [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$build_dir/3_place.def"}]
set picture  [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/place.png"}]
read_def $def_file

# Cells and macros alone, since the straps hide the array
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Misc/Instances/Pins false}
lappend options -display_option {Misc/Instances/Names false}

save_image -width 1200 {*}$options $picture
