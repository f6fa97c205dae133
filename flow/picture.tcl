source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $pdk_refs/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

set hidden {
  "Layers/TopMetal1" "Layers/TopVia1" "Layers/Metal5" "Layers/Via4"
  "Nets/Power" "Nets/Ground" "Misc/Instances/names" "Instances/Physical/*"
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 2.0 {*}$options $::env(PICTURE_PNG)
