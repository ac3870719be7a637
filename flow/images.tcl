# Pictures of a placed level, drawn by openroad from its DEF

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(PARTITION_ABSTRACT)]} {
  read_lef $::env(PARTITION_ABSTRACT)/rpb_partition.lef
}
read_def $::env(IMAGE_DEF)

# cells and macros, without the grid and the instance names
set options {}
foreach {control value} {
  Nets/Power false Nets/Ground false Misc/Instances/Names false Tracks/Pref false Tracks/Non\ Pref false
} {
  lappend options -display_option [list $control $value]
}
# A routed level hides its strap layers, which would cover everything else.
if {[info exists ::env(IMAGE_HIDDEN_LAYERS)]} {
  foreach layer $::env(IMAGE_HIDDEN_LAYERS) {
    lappend options -display_option [list Layers/$layer false]
  }
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE_PNG)
