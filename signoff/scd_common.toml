# ============================================================================
# scd_common.toml: modes, supplies, memories and crossings of both designs
# ============================================================================
# Included by the frozen design's signoff/scd.toml and the ECO's
# signoff/scd_eco.toml, which name their own files and views.

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/scd_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/scd_shift.sdc"]

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------
# Bumps at 50 um pitch for each rail, VSS half a pitch east of VDD, in three
# rows. Each bump is a 16 um pad, fed at 2 um steps along the M9 straps of its
# rail under the pad. Written by scripts/bump_sources.py from the database,
# which make signoff checks them against.
[power]
sources.VDD = [
    ["M9", 9.360, 19.760], ["M9", 9.360, 21.760], ["M9", 9.360, 23.760], ["M9", 9.360, 25.760],
    ["M9", 9.360, 27.760], ["M9", 9.360, 29.760], ["M9", 9.360, 31.760], ["M9", 9.360, 33.760],
    ["M9", 9.360, 35.760], ["M9", 9.360, 69.760], ["M9", 9.360, 71.760], ["M9", 9.360, 73.760],
    ["M9", 9.360, 75.760], ["M9", 9.360, 77.760], ["M9", 9.360, 79.760], ["M9", 9.360, 81.760],
    ["M9", 9.360, 83.760], ["M9", 9.360, 85.760], ["M9", 9.360, 119.760], ["M9", 9.360, 121.760],
    ["M9", 9.360, 123.760], ["M9", 9.360, 125.760], ["M9", 9.360, 127.760], ["M9", 9.360, 129.760],
    ["M9", 9.360, 131.760], ["M9", 9.360, 133.760], ["M9", 9.360, 135.760], ["M9", 59.360, 19.760],
    ["M9", 59.360, 21.760], ["M9", 59.360, 23.760], ["M9", 59.360, 25.760], ["M9", 59.360, 27.760],
    ["M9", 59.360, 29.760], ["M9", 59.360, 31.760], ["M9", 59.360, 33.760], ["M9", 59.360, 35.760],
    ["M9", 59.360, 69.760], ["M9", 59.360, 71.760], ["M9", 59.360, 73.760], ["M9", 59.360, 75.760],
    ["M9", 59.360, 77.760], ["M9", 59.360, 79.760], ["M9", 59.360, 81.760], ["M9", 59.360, 83.760],
    ["M9", 59.360, 85.760], ["M9", 59.360, 119.760], ["M9", 59.360, 121.760], ["M9", 59.360, 123.760],
    ["M9", 59.360, 125.760], ["M9", 59.360, 127.760], ["M9", 59.360, 129.760], ["M9", 59.360, 131.760],
    ["M9", 59.360, 133.760], ["M9", 59.360, 135.760], ["M9", 109.360, 19.760], ["M9", 109.360, 21.760],
    ["M9", 109.360, 23.760], ["M9", 109.360, 25.760], ["M9", 109.360, 27.760], ["M9", 109.360, 29.760],
    ["M9", 109.360, 31.760], ["M9", 109.360, 33.760], ["M9", 109.360, 35.760], ["M9", 109.360, 69.760],
    ["M9", 109.360, 71.760], ["M9", 109.360, 73.760], ["M9", 109.360, 75.760], ["M9", 109.360, 77.760],
    ["M9", 109.360, 79.760], ["M9", 109.360, 81.760], ["M9", 109.360, 83.760], ["M9", 109.360, 85.760],
    ["M9", 109.360, 119.760], ["M9", 109.360, 121.760], ["M9", 109.360, 123.760], ["M9", 109.360, 125.760],
    ["M9", 109.360, 127.760], ["M9", 109.360, 129.760], ["M9", 109.360, 131.760], ["M9", 109.360, 133.760],
    ["M9", 109.360, 135.760], ["M9", 159.360, 19.760], ["M9", 159.360, 21.760], ["M9", 159.360, 23.760],
    ["M9", 159.360, 25.760], ["M9", 159.360, 27.760], ["M9", 159.360, 29.760], ["M9", 159.360, 31.760],
    ["M9", 159.360, 33.760], ["M9", 159.360, 35.760], ["M9", 159.360, 69.760], ["M9", 159.360, 71.760],
    ["M9", 159.360, 73.760], ["M9", 159.360, 75.760], ["M9", 159.360, 77.760], ["M9", 159.360, 79.760],
    ["M9", 159.360, 81.760], ["M9", 159.360, 83.760], ["M9", 159.360, 85.760], ["M9", 159.360, 119.760],
    ["M9", 159.360, 121.760], ["M9", 159.360, 123.760], ["M9", 159.360, 125.760], ["M9", 159.360, 127.760],
    ["M9", 159.360, 129.760], ["M9", 159.360, 131.760], ["M9", 159.360, 133.760], ["M9", 159.360, 135.760],
    ["M9", 209.360, 19.760], ["M9", 209.360, 21.760], ["M9", 209.360, 23.760], ["M9", 209.360, 25.760],
    ["M9", 209.360, 27.760], ["M9", 209.360, 29.760], ["M9", 209.360, 31.760], ["M9", 209.360, 33.760],
    ["M9", 209.360, 35.760], ["M9", 209.360, 69.760], ["M9", 209.360, 71.760], ["M9", 209.360, 73.760],
    ["M9", 209.360, 75.760], ["M9", 209.360, 77.760], ["M9", 209.360, 79.760], ["M9", 209.360, 81.760],
    ["M9", 209.360, 83.760], ["M9", 209.360, 85.760], ["M9", 209.360, 119.760], ["M9", 209.360, 121.760],
    ["M9", 209.360, 123.760], ["M9", 209.360, 125.760], ["M9", 209.360, 127.760], ["M9", 209.360, 129.760],
    ["M9", 209.360, 131.760], ["M9", 209.360, 133.760], ["M9", 209.360, 135.760],
]
sources.VSS = [
    ["M9", 43.660, 19.760], ["M9", 43.660, 21.760], ["M9", 43.660, 23.760], ["M9", 43.660, 25.760],
    ["M9", 43.660, 27.760], ["M9", 43.660, 29.760], ["M9", 43.660, 31.760], ["M9", 43.660, 33.760],
    ["M9", 43.660, 35.760], ["M9", 31.160, 19.760], ["M9", 31.160, 21.760], ["M9", 31.160, 23.760],
    ["M9", 31.160, 25.760], ["M9", 31.160, 27.760], ["M9", 31.160, 29.760], ["M9", 31.160, 31.760],
    ["M9", 31.160, 33.760], ["M9", 31.160, 35.760], ["M9", 43.660, 69.760], ["M9", 43.660, 71.760],
    ["M9", 43.660, 73.760], ["M9", 43.660, 75.760], ["M9", 43.660, 77.760], ["M9", 43.660, 79.760],
    ["M9", 43.660, 81.760], ["M9", 43.660, 83.760], ["M9", 43.660, 85.760], ["M9", 31.160, 69.760],
    ["M9", 31.160, 71.760], ["M9", 31.160, 73.760], ["M9", 31.160, 75.760], ["M9", 31.160, 77.760],
    ["M9", 31.160, 79.760], ["M9", 31.160, 81.760], ["M9", 31.160, 83.760], ["M9", 31.160, 85.760],
    ["M9", 43.660, 119.760], ["M9", 43.660, 121.760], ["M9", 43.660, 123.760], ["M9", 43.660, 125.760],
    ["M9", 43.660, 127.760], ["M9", 43.660, 129.760], ["M9", 43.660, 131.760], ["M9", 43.660, 133.760],
    ["M9", 43.660, 135.760], ["M9", 31.160, 119.760], ["M9", 31.160, 121.760], ["M9", 31.160, 123.760],
    ["M9", 31.160, 125.760], ["M9", 31.160, 127.760], ["M9", 31.160, 129.760], ["M9", 31.160, 131.760],
    ["M9", 31.160, 133.760], ["M9", 31.160, 135.760], ["M9", 93.660, 19.760], ["M9", 93.660, 21.760],
    ["M9", 93.660, 23.760], ["M9", 93.660, 25.760], ["M9", 93.660, 27.760], ["M9", 93.660, 29.760],
    ["M9", 93.660, 31.760], ["M9", 93.660, 33.760], ["M9", 93.660, 35.760], ["M9", 81.160, 19.760],
    ["M9", 81.160, 21.760], ["M9", 81.160, 23.760], ["M9", 81.160, 25.760], ["M9", 81.160, 27.760],
    ["M9", 81.160, 29.760], ["M9", 81.160, 31.760], ["M9", 81.160, 33.760], ["M9", 81.160, 35.760],
    ["M9", 93.660, 69.760], ["M9", 93.660, 71.760], ["M9", 93.660, 73.760], ["M9", 93.660, 75.760],
    ["M9", 93.660, 77.760], ["M9", 93.660, 79.760], ["M9", 93.660, 81.760], ["M9", 93.660, 83.760],
    ["M9", 93.660, 85.760], ["M9", 81.160, 69.760], ["M9", 81.160, 71.760], ["M9", 81.160, 73.760],
    ["M9", 81.160, 75.760], ["M9", 81.160, 77.760], ["M9", 81.160, 79.760], ["M9", 81.160, 81.760],
    ["M9", 81.160, 83.760], ["M9", 81.160, 85.760], ["M9", 93.660, 119.760], ["M9", 93.660, 121.760],
    ["M9", 93.660, 123.760], ["M9", 93.660, 125.760], ["M9", 93.660, 127.760], ["M9", 93.660, 129.760],
    ["M9", 93.660, 131.760], ["M9", 93.660, 133.760], ["M9", 93.660, 135.760], ["M9", 81.160, 119.760],
    ["M9", 81.160, 121.760], ["M9", 81.160, 123.760], ["M9", 81.160, 125.760], ["M9", 81.160, 127.760],
    ["M9", 81.160, 129.760], ["M9", 81.160, 131.760], ["M9", 81.160, 133.760], ["M9", 81.160, 135.760],
    ["M9", 143.660, 19.760], ["M9", 143.660, 21.760], ["M9", 143.660, 23.760], ["M9", 143.660, 25.760],
    ["M9", 143.660, 27.760], ["M9", 143.660, 29.760], ["M9", 143.660, 31.760], ["M9", 143.660, 33.760],
    ["M9", 143.660, 35.760], ["M9", 131.160, 19.760], ["M9", 131.160, 21.760], ["M9", 131.160, 23.760],
    ["M9", 131.160, 25.760], ["M9", 131.160, 27.760], ["M9", 131.160, 29.760], ["M9", 131.160, 31.760],
    ["M9", 131.160, 33.760], ["M9", 131.160, 35.760], ["M9", 143.660, 69.760], ["M9", 143.660, 71.760],
    ["M9", 143.660, 73.760], ["M9", 143.660, 75.760], ["M9", 143.660, 77.760], ["M9", 143.660, 79.760],
    ["M9", 143.660, 81.760], ["M9", 143.660, 83.760], ["M9", 143.660, 85.760], ["M9", 131.160, 69.760],
    ["M9", 131.160, 71.760], ["M9", 131.160, 73.760], ["M9", 131.160, 75.760], ["M9", 131.160, 77.760],
    ["M9", 131.160, 79.760], ["M9", 131.160, 81.760], ["M9", 131.160, 83.760], ["M9", 131.160, 85.760],
    ["M9", 143.660, 119.760], ["M9", 143.660, 121.760], ["M9", 143.660, 123.760], ["M9", 143.660, 125.760],
    ["M9", 143.660, 127.760], ["M9", 143.660, 129.760], ["M9", 143.660, 131.760], ["M9", 143.660, 133.760],
    ["M9", 143.660, 135.760], ["M9", 131.160, 119.760], ["M9", 131.160, 121.760], ["M9", 131.160, 123.760],
    ["M9", 131.160, 125.760], ["M9", 131.160, 127.760], ["M9", 131.160, 129.760], ["M9", 131.160, 131.760],
    ["M9", 131.160, 133.760], ["M9", 131.160, 135.760], ["M9", 193.660, 19.760], ["M9", 193.660, 21.760],
    ["M9", 193.660, 23.760], ["M9", 193.660, 25.760], ["M9", 193.660, 27.760], ["M9", 193.660, 29.760],
    ["M9", 193.660, 31.760], ["M9", 193.660, 33.760], ["M9", 193.660, 35.760], ["M9", 181.160, 19.760],
    ["M9", 181.160, 21.760], ["M9", 181.160, 23.760], ["M9", 181.160, 25.760], ["M9", 181.160, 27.760],
    ["M9", 181.160, 29.760], ["M9", 181.160, 31.760], ["M9", 181.160, 33.760], ["M9", 181.160, 35.760],
    ["M9", 193.660, 69.760], ["M9", 193.660, 71.760], ["M9", 193.660, 73.760], ["M9", 193.660, 75.760],
    ["M9", 193.660, 77.760], ["M9", 193.660, 79.760], ["M9", 193.660, 81.760], ["M9", 193.660, 83.760],
    ["M9", 193.660, 85.760], ["M9", 181.160, 69.760], ["M9", 181.160, 71.760], ["M9", 181.160, 73.760],
    ["M9", 181.160, 75.760], ["M9", 181.160, 77.760], ["M9", 181.160, 79.760], ["M9", 181.160, 81.760],
    ["M9", 181.160, 83.760], ["M9", 181.160, 85.760], ["M9", 193.660, 119.760], ["M9", 193.660, 121.760],
    ["M9", 193.660, 123.760], ["M9", 193.660, 125.760], ["M9", 193.660, 127.760], ["M9", 193.660, 129.760],
    ["M9", 193.660, 131.760], ["M9", 193.660, 133.760], ["M9", 193.660, 135.760], ["M9", 181.160, 119.760],
    ["M9", 181.160, 121.760], ["M9", 181.160, 123.760], ["M9", 181.160, 125.760], ["M9", 181.160, 127.760],
    ["M9", 181.160, 129.760], ["M9", 181.160, 131.760], ["M9", 181.160, 133.760], ["M9", 181.160, 135.760],
    ["M9", 243.660, 19.760], ["M9", 243.660, 21.760], ["M9", 243.660, 23.760], ["M9", 243.660, 25.760],
    ["M9", 243.660, 27.760], ["M9", 243.660, 29.760], ["M9", 243.660, 31.760], ["M9", 243.660, 33.760],
    ["M9", 243.660, 35.760], ["M9", 231.160, 19.760], ["M9", 231.160, 21.760], ["M9", 231.160, 23.760],
    ["M9", 231.160, 25.760], ["M9", 231.160, 27.760], ["M9", 231.160, 29.760], ["M9", 231.160, 31.760],
    ["M9", 231.160, 33.760], ["M9", 231.160, 35.760], ["M9", 243.660, 69.760], ["M9", 243.660, 71.760],
    ["M9", 243.660, 73.760], ["M9", 243.660, 75.760], ["M9", 243.660, 77.760], ["M9", 243.660, 79.760],
    ["M9", 243.660, 81.760], ["M9", 243.660, 83.760], ["M9", 243.660, 85.760], ["M9", 231.160, 69.760],
    ["M9", 231.160, 71.760], ["M9", 231.160, 73.760], ["M9", 231.160, 75.760], ["M9", 231.160, 77.760],
    ["M9", 231.160, 79.760], ["M9", 231.160, 81.760], ["M9", 231.160, 83.760], ["M9", 231.160, 85.760],
    ["M9", 243.660, 119.760], ["M9", 243.660, 121.760], ["M9", 243.660, 123.760], ["M9", 243.660, 125.760],
    ["M9", 243.660, 127.760], ["M9", 243.660, 129.760], ["M9", 243.660, 131.760], ["M9", 243.660, 133.760],
    ["M9", 243.660, 135.760], ["M9", 231.160, 119.760], ["M9", 231.160, 121.760], ["M9", 231.160, 123.760],
    ["M9", 231.160, 125.760], ["M9", 231.160, 127.760], ["M9", 231.160, 129.760], ["M9", 231.160, 131.760],
    ["M9", 231.160, 133.760], ["M9", 231.160, 135.760],
]

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------
# Scan ports in shift take the interface's 4.0 ns on their chain's clock.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In func the scan ports take the result output's budget on their chain's
# clock.
[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Shift mode times every port with its functional budget.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.5]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.xreq", "u_bridge.xack"]
reason = "level request and acknowledge of the register-port handshake, each through a two-flop scd_sync"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_rst_core.meta_q"]
modes  = ["func"]
reason = "the core reset enters through the two-flop scd_reset_sync of clk"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_rst_reg.meta_q"]
modes  = ["func"]
reason = "the register-port reset enters through the two-flop scd_reset_sync of reg_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.acc_addr", "u_bridge.acc_wdata", "u_bridge.acc_we"]
reason = "held in reg_clk flops while xreq is high, and used in the clk domain only under acc_req, which follows from the synchronized xreq"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.core_rdata"]
to     = ["u_bridge.hold_rdata"]
reason = "held in clk flops while xack is high, and taken into hold_rdata only when the synchronized xack has risen"
