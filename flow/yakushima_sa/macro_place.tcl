# Partitions and pins, placed by floorplan.py from a snapshot of this database

set snapshot $::env(OBJECTS_DIR)/floorplan_query.odb
set placement $::env(OBJECTS_DIR)/floorplan_place.tcl
write_db $snapshot
exec openroad -python -no_splash -exit $::env(DESIGN_DIR)/floorplan.py place \
  --db $snapshot --outline $::env(DESIGN_DIR)/outline.mk --pins $::env(PIN_ORDER_FILE) \
  -o $placement >@ stdout 2>@ stderr
source $placement

# Fixed, so that the macro placer that follows this hook leaves them where they are
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "pe_partition"} {
    $inst setPlacementStatus FIRM
  }
}
