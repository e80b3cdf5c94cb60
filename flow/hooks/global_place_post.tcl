# ============================================================================
# global_place_post.tcl  Port registers to their pins after placement
# ============================================================================

# The placer pulls port registers toward the logic behind them, as far as
# 240 um from the pins. Each is moved next to its pin ahead of repair and
# legalization.
set snapshot  $::env(OBJECTS_DIR)/port_placement_input.odb
set placement $::env(OBJECTS_DIR)/port_placement.tcl

write_db $snapshot
exec $::env(OPENROAD_EXE) -python -no_splash -exit flow/port_placement.py $snapshot $placement >@stdout 2>@stderr
source $placement
global_connect
