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
# Structure
# ----------------------------------------------------------------------------

# At E = 3 the window is 10 pixels wide, so slice pixels 10 to 15 are read
# only by a tile built with more engines. The spine sends all 16.
[[allow]]
what   = "unread_input"
names  = ["slice_pixels[80]", "slice_pixels[81]", "slice_pixels[82]", "slice_pixels[83]", "slice_pixels[84]", "slice_pixels[85]", "slice_pixels[86]", "slice_pixels[87]", "slice_pixels[88]", "slice_pixels[89]", "slice_pixels[90]", "slice_pixels[91]", "slice_pixels[92]", "slice_pixels[93]", "slice_pixels[94]", "slice_pixels[95]", "slice_pixels[96]", "slice_pixels[97]", "slice_pixels[98]", "slice_pixels[99]", "slice_pixels[100]", "slice_pixels[101]", "slice_pixels[102]", "slice_pixels[103]", "slice_pixels[104]", "slice_pixels[105]", "slice_pixels[106]", "slice_pixels[107]", "slice_pixels[108]", "slice_pixels[109]", "slice_pixels[110]", "slice_pixels[111]", "slice_pixels[112]", "slice_pixels[113]", "slice_pixels[114]", "slice_pixels[115]", "slice_pixels[116]", "slice_pixels[117]", "slice_pixels[118]", "slice_pixels[119]", "slice_pixels[120]", "slice_pixels[121]", "slice_pixels[122]", "slice_pixels[123]", "slice_pixels[124]", "slice_pixels[125]", "slice_pixels[126]", "slice_pixels[127]"]
reason = "slice pixels 10 to 15 are read only at E = 4 and 5"

# The tile has no reset synchronizer for test_mode to bypass.
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile's registers reset synchronously from rst_n, so test_mode has nothing to bypass"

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
