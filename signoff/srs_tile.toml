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
