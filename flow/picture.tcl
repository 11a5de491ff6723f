# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_128x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Hide the supply nets and the cell pins, so that the floorplan and the placement stay readable
# A routed layout also hides its signal wires (PICTURE_HIDE), which would cover every cell.
set options {}
set hidden {Nets/Power Nets/Ground Misc/Instances/Pins Misc/Instances/Names}
if {[info exists ::env(PICTURE_HIDE)]} {
  lappend hidden {*}$::env(PICTURE_HIDE)
}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 2400 {*}$options $::env(PICTURE_PNG)
