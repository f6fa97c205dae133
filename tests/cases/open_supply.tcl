# Deliberate fault: the status macro loses its array supply.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    [$inst findITerm VDDARRAY!] disconnect
  }
}
