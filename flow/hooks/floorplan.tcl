# ============================================================================
# floorplan.tcl  Macro, pin and blockage placement from floorplan.py
# ============================================================================

set snapshot  $::env(OBJECTS_DIR)/floorplan_input.odb
set placement $::env(OBJECTS_DIR)/floorplan_placement.tcl

write_db $snapshot
exec $::env(OPENROAD_EXE) -python -no_splash -exit flow/floorplan.py $snapshot $placement >@stdout 2>@stderr
source $placement
