source [file join [file dirname [info script]] settings.tcl]
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef $pdk_refs/sg13g2_sram/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# SPARE ISLANDS
# Each island is drawn as a region around its cells, like the loop's guide, so that it shows at this scale.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {round(8.0 * $dbu)}]
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName]  -> island]} {
    set box [$inst getBBox]
    if {![dict exists $islands $island]} {
      dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lassign [dict get $islands $island] llx lly urx ury
    dict set islands $island [list [expr {min($llx, [$box xMin])}] [expr {min($lly, [$box yMin])}] \
      [expr {max($urx, [$box xMax])}] [expr {max($ury, [$box yMax])}]]
  }
}
dict for {island box} $islands {
  lassign $box llx lly urx ury
  set region [odb::dbRegion_create $block spare_island_$island]
  odb::dbBox_create $region [expr {$llx - $margin}] [expr {$lly - $margin}] [expr {$urx + $margin}] [expr {$ury + $margin}]
}

set hidden {
  "Layers/TopMetal1" "Layers/TopVia1" "Layers/Metal5" "Layers/Via4"
  "Nets/Power" "Nets/Ground" "Misc/Instances/names" "Instances/Physical/*"
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -resolution 2.0 {*}$options $::env(PICTURE_PNG)
