# Writes a copy of the placed partition with the snapshot memory turned R90, which
# the floorplan check must refuse.
read_db $::env(CHECK_SOURCE_DB)
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}
write_db $::env(CHECK_DB)
