# Deliberate fault: 2,000 more buffers than the layout holds, at the core's origin.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
for {set index 0} {$index < 2000} {incr index} {
  set inst [odb::dbInst_create $block $master extra_cell_$index]
  $inst setPlacementStatus PLACED
}
