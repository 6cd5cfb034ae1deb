# ============================================================================
# srs_tile.unmatched.sdc : tile constraints with a misspelt port
# ============================================================================

source constraints/srs_tile.sdc

# Deliberate fault: res_rows matches no port, so the load is never applied and
# OpenSTA only warns.
set_load 20 [get_ports res_rows*]
