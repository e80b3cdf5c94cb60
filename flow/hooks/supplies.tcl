# ============================================================================
# supplies.tcl  Join new cells to the supply nets
# ============================================================================

# Buffers and resized cells from placement and repair arrive without supply
# connections. The rules from pdn.tcl are kept in the database.
global_connect
