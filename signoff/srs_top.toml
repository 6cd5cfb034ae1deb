# ============================================================================
# srs_top.toml : sign-off configuration of the spine and top
# ============================================================================

include = ["signoff/srs_top.limits.toml", "signoff/srs_top.bumps.toml"]
design  = "designs/srs_top.json"
patience = 4

[files]
synth = "build/srs_top/synth.v"
odb   = "build/srs_top/final.odb"
gds   = "build/srs_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/srs_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/srs_top.shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "srs_tile"
lef  = "build/srs_tile/views/srs_tile.lef"
gds  = "build/srs_tile/final.gds"
lib  = { slow = "build/srs_tile/views/srs_tile_SS.lib", fast = "build/srs_tile/views/srs_tile_FF.lib", typical = "build/srs_tile/views/srs_tile_TT.lib" }

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The banks' Liberty charges each clock edge, and the clock is gated by the
# bank's enable. The requirement's estimates (3 mW enabled, 0.2 mW deselected)
# at the workload's enable count exceed that by 0.10 mW a bank on average
# (doc/power.rst).
[power]
macro_mw.fakeram_256x64 = 0.10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# ----------------------------------------------------------------------------
# Chain ports in functional mode
# ----------------------------------------------------------------------------

# Chain 18 runs on pclk and gets the APB budget, the others the pixel budget.
[[timing.port]]
name      = ["scan_in[18]", "scan_out[18]"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.4]
