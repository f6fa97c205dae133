# Deliberate fault: the second context macro is moved onto the first.
set context {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    lappend context $inst
  }
}
set first [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $context] 0]
set second [lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $context] 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus LOCKED
