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
# at each bank's enable count in the steady window exceed that by 0.119 mW at
# most (doc/power.rst), so no bank is charged below its estimate.
[power]
macro_mw.fakeram_256x64 = 0.12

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

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Handshake levels
[[crossing]]
scheme = "synchroniser"
from   = ["transfer_request", "bist_start_request", "error_clear_request", "bist_result_ack",
          "transfer_ack", "bist_start_ack", "error_clear_ack", "bist_result_request"]
reason = "request and acknowledge levels of the four-phase handshakes, each through an srs_sync"

# Status levels
[[crossing]]
scheme = "synchroniser"
from   = ["clk_released", "cfg_loaded", "status_busy", "status_errors", "bist_busy"]
reason = "clk-domain levels for STATUS, the reload after a clk reset and the BIST start check, each bit synchronized on its own"

# Data held under a handshake
[[crossing]]
scheme = "qualified"
from   = ["snapshot_width512", "snapshot_offsets"]
to     = ["cfg_width512", "cfg_offsets"]
reason = "the snapshot changes only while the transfer request and its acknowledge are both low (commit, or defaults after three pclk edges with both resets asserted), and the copy loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["bist_result"]
to     = ["u_apb_regs.result_held"]
reason = "the BIST result is loaded only when a result is opened for a start that the clk side took, never on a reset, holds while its request is high, and is taken on the synchronized request"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync_clk.stage1", "u_reset_sync_clk.stage2",
          "u_reset_sync_clk_pclk.stage1", "u_reset_sync_clk_pclk.stage2"]
modes  = ["func"]
reason = "asserted asynchronously and released through srs_reset_sync on clk, and through a second one on pclk for the power-up overlap and the BIST outcome"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_sync_pclk.stage1", "u_reset_sync_pclk.stage2"]
modes  = ["func"]
reason = "asserted asynchronously and released through srs_reset_sync on pclk"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# No register of the map drives these read data bits: the identification
# word (0x5352, 0x01, ENGINES) has zeros there, and the control, status,
# BIST and offset registers are narrower (doc/specification.rst, register
# map in doc/interface.rst). They read as zero.
[[allow]]
what   = "constant_output"
names  = ["apb_prdata[5]", "apb_prdata[6]", "apb_prdata[7]", "apb_prdata[15]", "apb_prdata[16]",
          "apb_prdata[18]", "apb_prdata[19]", "apb_prdata[21]", "apb_prdata[23]", "apb_prdata[26]",
          "apb_prdata[27]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "read data bits that no register of the map drives read as zero"

# The registers are word-aligned, and bits 1:0 of the byte address are
# ignored (doc/interface.rst). Every access takes two cycles with no wait
# state: the slave answers from a register one cycle after the select, so it
# needs no enable. Write data bits outside every register's fields are
# ignored.
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable",
          "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[15]", "apb_pwdata[16]",
          "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]",
          "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]",
          "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "byte offset of word-aligned registers, the APB enable, and write data bits outside every field"
