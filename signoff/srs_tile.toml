# ============================================================================
# srs_tile.toml : sign-off configuration of the search tile
# ============================================================================

include = "signoff/srs_tile.limits.toml"
design  = "designs/srs_tile.json"

[files]
synth = "build/srs_tile/synth.v"
odb   = "build/srs_tile/final.odb"
gds   = "build/srs_tile/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srs_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srs_tile.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every pin faces a register at the tile's level in the spine, which leaves
# 350 ps of the period on each side of the pin.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ----------------------------------------------------------------------------
# Macros seen by the bench
# ----------------------------------------------------------------------------

# The tile's bench is the top's, which holds the banks.
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
