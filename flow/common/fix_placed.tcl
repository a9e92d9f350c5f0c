# PRE-PLACED CELLS
# This kit needs no tap cells, and the floorplan has already cut the rows
# around the macros. The standard cells that the floorplan placed and marked
# are fixed only here, because the macro placer refuses fixed standard cells.
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbBoolProperty_find $inst fix_after_macro_placement] ne "NULL"} {
    $inst setPlacementStatus FIRM
  }
}
