# =============================================================================
# attn_array.toml : sign-off configuration of the top level
# =============================================================================
include = "signoff/attn_array.limits.toml"
design  = "designs/attn_array.json"

[files]
synth = "build/attn_array/synth/attn_array.v"
def   = "build/attn_array/final/attn_array.def"
gds   = "build/attn_array/final/attn_array.gds"

# -----------------------------------------------------------------------------
# Goals of release 2.0 at 1 GHz: setup at SS at least 0 and hold at FF at
# least +2 ps in both modes
# -----------------------------------------------------------------------------
[[goal]]
figure = "setup_slack_ns"
min    = 0.0

[[goal]]
figure = "hold_slack_ns"
min    = 0.002

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/attn_array.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/attn_array.shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "attn_tile"
lef  = "build/attn_tile/views/attn_tile.lef"
gds  = "build/attn_tile/final/attn_tile.gds"
lib  = { slow = "build/attn_tile/views/attn_tile_slow.lib", typical = "build/attn_tile/views/attn_tile_typical.lib", fast = "build/attn_tile/views/attn_tile_fast.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched by location after the first global placement"

# -----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# -----------------------------------------------------------------------------
# The snapshot of STATUS, GROUPS and CYCLES runs from clk to ring_clk, and
# CONTROL from ring_clk to clk, each as a four-phase handshake. Both resets
# are synchronous and timed on their own clocks. The ring slice's registered
# ring_rst_n also resets the clk side of the CONTROL handshake, through a
# two-flop synchronizer of its own.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.snapshot_req", "u_ring.snapshot_ack", "u_ring.control_req", "u_ring.control_ack"]
reason = "request and acknowledge of the two handshakes, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_rst"]
reason = "the ring slice's reset, taken into clk through a two-flop synchronizer for the clk side of the CONTROL handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.snapshot_data", "u_ring.control_data"]
reason = "data registers load only while request and acknowledge are both low, and the far side takes them on the synchronized request"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
workload = "test=workload,period_ns=1.0"

# Each rail is fed from bumps 50 um apart, the VSS rows half a pitch above the
# VDD rows, each bump by points on the M9 straps of its net under a 16 um pad.
# The lists below are written by scripts/bump_sources.py from the final DEF.
# VDD: 39 bumps, 585 feed points
sources.VDD = [
  ["M9", 20.705, 4.500],
  ["M9", 26.955, 4.500],
  ["M9", 33.205, 4.500],
  ["M9", 20.705, 8.500],
  ["M9", 26.955, 8.500],
  ["M9", 33.205, 8.500],
  ["M9", 20.705, 12.500],
  ["M9", 26.955, 12.500],
  ["M9", 33.205, 12.500],
  ["M9", 20.705, 16.500],
  ["M9", 26.955, 16.500],
  ["M9", 33.205, 16.500],
  ["M9", 20.705, 20.500],
  ["M9", 26.955, 20.500],
  ["M9", 33.205, 20.500],
  ["M9", 20.705, 54.500],
  ["M9", 26.955, 54.500],
  ["M9", 33.205, 54.500],
  ["M9", 20.705, 58.500],
  ["M9", 26.955, 58.500],
  ["M9", 33.205, 58.500],
  ["M9", 20.705, 62.500],
  ["M9", 26.955, 62.500],
  ["M9", 33.205, 62.500],
  ["M9", 20.705, 66.500],
  ["M9", 26.955, 66.500],
  ["M9", 33.205, 66.500],
  ["M9", 20.705, 70.500],
  ["M9", 26.955, 70.500],
  ["M9", 33.205, 70.500],
  ["M9", 20.705, 104.500],
  ["M9", 26.955, 104.500],
  ["M9", 33.205, 104.500],
  ["M9", 20.705, 108.500],
  ["M9", 26.955, 108.500],
  ["M9", 33.205, 108.500],
  ["M9", 20.705, 112.500],
  ["M9", 26.955, 112.500],
  ["M9", 33.205, 112.500],
  ["M9", 20.705, 116.500],
  ["M9", 26.955, 116.500],
  ["M9", 33.205, 116.500],
  ["M9", 20.705, 120.500],
  ["M9", 26.955, 120.500],
  ["M9", 33.205, 120.500],
  ["M9", 70.705, 4.500],
  ["M9", 76.955, 4.500],
  ["M9", 83.205, 4.500],
  ["M9", 70.705, 8.500],
  ["M9", 76.955, 8.500],
  ["M9", 83.205, 8.500],
  ["M9", 70.705, 12.500],
  ["M9", 76.955, 12.500],
  ["M9", 83.205, 12.500],
  ["M9", 70.705, 16.500],
  ["M9", 76.955, 16.500],
  ["M9", 83.205, 16.500],
  ["M9", 70.705, 20.500],
  ["M9", 76.955, 20.500],
  ["M9", 83.205, 20.500],
  ["M9", 70.705, 54.500],
  ["M9", 76.955, 54.500],
  ["M9", 83.205, 54.500],
  ["M9", 70.705, 58.500],
  ["M9", 76.955, 58.500],
  ["M9", 83.205, 58.500],
  ["M9", 70.705, 62.500],
  ["M9", 76.955, 62.500],
  ["M9", 83.205, 62.500],
  ["M9", 70.705, 66.500],
  ["M9", 76.955, 66.500],
  ["M9", 83.205, 66.500],
  ["M9", 70.705, 70.500],
  ["M9", 76.955, 70.500],
  ["M9", 83.205, 70.500],
  ["M9", 70.705, 104.500],
  ["M9", 76.955, 104.500],
  ["M9", 83.205, 104.500],
  ["M9", 70.705, 108.500],
  ["M9", 76.955, 108.500],
  ["M9", 83.205, 108.500],
  ["M9", 70.705, 112.500],
  ["M9", 76.955, 112.500],
  ["M9", 83.205, 112.500],
  ["M9", 70.705, 116.500],
  ["M9", 76.955, 116.500],
  ["M9", 83.205, 116.500],
  ["M9", 70.705, 120.500],
  ["M9", 76.955, 120.500],
  ["M9", 83.205, 120.500],
  ["M9", 120.705, 4.500],
  ["M9", 126.955, 4.500],
  ["M9", 133.205, 4.500],
  ["M9", 120.705, 8.500],
  ["M9", 126.955, 8.500],
  ["M9", 133.205, 8.500],
  ["M9", 120.705, 12.500],
  ["M9", 126.955, 12.500],
  ["M9", 133.205, 12.500],
  ["M9", 120.705, 16.500],
  ["M9", 126.955, 16.500],
  ["M9", 133.205, 16.500],
  ["M9", 120.705, 20.500],
  ["M9", 126.955, 20.500],
  ["M9", 133.205, 20.500],
  ["M9", 120.705, 54.500],
  ["M9", 126.955, 54.500],
  ["M9", 133.205, 54.500],
  ["M9", 120.705, 58.500],
  ["M9", 126.955, 58.500],
  ["M9", 133.205, 58.500],
  ["M9", 120.705, 62.500],
  ["M9", 126.955, 62.500],
  ["M9", 133.205, 62.500],
  ["M9", 120.705, 66.500],
  ["M9", 126.955, 66.500],
  ["M9", 133.205, 66.500],
  ["M9", 120.705, 70.500],
  ["M9", 126.955, 70.500],
  ["M9", 133.205, 70.500],
  ["M9", 120.705, 104.500],
  ["M9", 126.955, 104.500],
  ["M9", 133.205, 104.500],
  ["M9", 120.705, 108.500],
  ["M9", 126.955, 108.500],
  ["M9", 133.205, 108.500],
  ["M9", 120.705, 112.500],
  ["M9", 126.955, 112.500],
  ["M9", 133.205, 112.500],
  ["M9", 120.705, 116.500],
  ["M9", 126.955, 116.500],
  ["M9", 133.205, 116.500],
  ["M9", 120.705, 120.500],
  ["M9", 126.955, 120.500],
  ["M9", 133.205, 120.500],
  ["M9", 170.705, 4.500],
  ["M9", 176.955, 4.500],
  ["M9", 183.205, 4.500],
  ["M9", 170.705, 8.500],
  ["M9", 176.955, 8.500],
  ["M9", 183.205, 8.500],
  ["M9", 170.705, 12.500],
  ["M9", 176.955, 12.500],
  ["M9", 183.205, 12.500],
  ["M9", 170.705, 16.500],
  ["M9", 176.955, 16.500],
  ["M9", 183.205, 16.500],
  ["M9", 170.705, 20.500],
  ["M9", 176.955, 20.500],
  ["M9", 183.205, 20.500],
  ["M9", 170.705, 54.500],
  ["M9", 176.955, 54.500],
  ["M9", 183.205, 54.500],
  ["M9", 170.705, 58.500],
  ["M9", 176.955, 58.500],
  ["M9", 183.205, 58.500],
  ["M9", 170.705, 62.500],
  ["M9", 176.955, 62.500],
  ["M9", 183.205, 62.500],
  ["M9", 170.705, 66.500],
  ["M9", 176.955, 66.500],
  ["M9", 183.205, 66.500],
  ["M9", 170.705, 70.500],
  ["M9", 176.955, 70.500],
  ["M9", 183.205, 70.500],
  ["M9", 170.705, 104.500],
  ["M9", 176.955, 104.500],
  ["M9", 183.205, 104.500],
  ["M9", 170.705, 108.500],
  ["M9", 176.955, 108.500],
  ["M9", 183.205, 108.500],
  ["M9", 170.705, 112.500],
  ["M9", 176.955, 112.500],
  ["M9", 183.205, 112.500],
  ["M9", 170.705, 116.500],
  ["M9", 176.955, 116.500],
  ["M9", 183.205, 116.500],
  ["M9", 170.705, 120.500],
  ["M9", 176.955, 120.500],
  ["M9", 183.205, 120.500],
  ["M9", 220.705, 4.500],
  ["M9", 226.955, 4.500],
  ["M9", 233.205, 4.500],
  ["M9", 220.705, 8.500],
  ["M9", 226.955, 8.500],
  ["M9", 233.205, 8.500],
  ["M9", 220.705, 12.500],
  ["M9", 226.955, 12.500],
  ["M9", 233.205, 12.500],
  ["M9", 220.705, 16.500],
  ["M9", 226.955, 16.500],
  ["M9", 233.205, 16.500],
  ["M9", 220.705, 20.500],
  ["M9", 226.955, 20.500],
  ["M9", 233.205, 20.500],
  ["M9", 220.705, 54.500],
  ["M9", 226.955, 54.500],
  ["M9", 233.205, 54.500],
  ["M9", 220.705, 58.500],
  ["M9", 226.955, 58.500],
  ["M9", 233.205, 58.500],
  ["M9", 220.705, 62.500],
  ["M9", 226.955, 62.500],
  ["M9", 233.205, 62.500],
  ["M9", 220.705, 66.500],
  ["M9", 226.955, 66.500],
  ["M9", 233.205, 66.500],
  ["M9", 220.705, 70.500],
  ["M9", 226.955, 70.500],
  ["M9", 233.205, 70.500],
  ["M9", 220.705, 104.500],
  ["M9", 226.955, 104.500],
  ["M9", 233.205, 104.500],
  ["M9", 220.705, 108.500],
  ["M9", 226.955, 108.500],
  ["M9", 233.205, 108.500],
  ["M9", 220.705, 112.500],
  ["M9", 226.955, 112.500],
  ["M9", 233.205, 112.500],
  ["M9", 220.705, 116.500],
  ["M9", 226.955, 116.500],
  ["M9", 233.205, 116.500],
  ["M9", 220.705, 120.500],
  ["M9", 226.955, 120.500],
  ["M9", 233.205, 120.500],
  ["M9", 270.705, 4.500],
  ["M9", 276.955, 4.500],
  ["M9", 283.205, 4.500],
  ["M9", 270.705, 8.500],
  ["M9", 276.955, 8.500],
  ["M9", 283.205, 8.500],
  ["M9", 270.705, 12.500],
  ["M9", 276.955, 12.500],
  ["M9", 283.205, 12.500],
  ["M9", 270.705, 16.500],
  ["M9", 276.955, 16.500],
  ["M9", 283.205, 16.500],
  ["M9", 270.705, 20.500],
  ["M9", 276.955, 20.500],
  ["M9", 283.205, 20.500],
  ["M9", 270.705, 54.500],
  ["M9", 276.955, 54.500],
  ["M9", 283.205, 54.500],
  ["M9", 270.705, 58.500],
  ["M9", 276.955, 58.500],
  ["M9", 283.205, 58.500],
  ["M9", 270.705, 62.500],
  ["M9", 276.955, 62.500],
  ["M9", 283.205, 62.500],
  ["M9", 270.705, 66.500],
  ["M9", 276.955, 66.500],
  ["M9", 283.205, 66.500],
  ["M9", 270.705, 70.500],
  ["M9", 276.955, 70.500],
  ["M9", 283.205, 70.500],
  ["M9", 270.705, 104.500],
  ["M9", 276.955, 104.500],
  ["M9", 283.205, 104.500],
  ["M9", 270.705, 108.500],
  ["M9", 276.955, 108.500],
  ["M9", 283.205, 108.500],
  ["M9", 270.705, 112.500],
  ["M9", 276.955, 112.500],
  ["M9", 283.205, 112.500],
  ["M9", 270.705, 116.500],
  ["M9", 276.955, 116.500],
  ["M9", 283.205, 116.500],
  ["M9", 270.705, 120.500],
  ["M9", 276.955, 120.500],
  ["M9", 283.205, 120.500],
  ["M9", 320.705, 4.500],
  ["M9", 326.955, 4.500],
  ["M9", 333.205, 4.500],
  ["M9", 320.705, 8.500],
  ["M9", 326.955, 8.500],
  ["M9", 333.205, 8.500],
  ["M9", 320.705, 12.500],
  ["M9", 326.955, 12.500],
  ["M9", 333.205, 12.500],
  ["M9", 320.705, 16.500],
  ["M9", 326.955, 16.500],
  ["M9", 333.205, 16.500],
  ["M9", 320.705, 20.500],
  ["M9", 326.955, 20.500],
  ["M9", 333.205, 20.500],
  ["M9", 320.705, 54.500],
  ["M9", 326.955, 54.500],
  ["M9", 333.205, 54.500],
  ["M9", 320.705, 58.500],
  ["M9", 326.955, 58.500],
  ["M9", 333.205, 58.500],
  ["M9", 320.705, 62.500],
  ["M9", 326.955, 62.500],
  ["M9", 333.205, 62.500],
  ["M9", 320.705, 66.500],
  ["M9", 326.955, 66.500],
  ["M9", 333.205, 66.500],
  ["M9", 320.705, 70.500],
  ["M9", 326.955, 70.500],
  ["M9", 333.205, 70.500],
  ["M9", 320.705, 104.500],
  ["M9", 326.955, 104.500],
  ["M9", 333.205, 104.500],
  ["M9", 320.705, 108.500],
  ["M9", 326.955, 108.500],
  ["M9", 333.205, 108.500],
  ["M9", 320.705, 112.500],
  ["M9", 326.955, 112.500],
  ["M9", 333.205, 112.500],
  ["M9", 320.705, 116.500],
  ["M9", 326.955, 116.500],
  ["M9", 333.205, 116.500],
  ["M9", 320.705, 120.500],
  ["M9", 326.955, 120.500],
  ["M9", 333.205, 120.500],
  ["M9", 370.705, 4.500],
  ["M9", 376.955, 4.500],
  ["M9", 383.205, 4.500],
  ["M9", 370.705, 8.500],
  ["M9", 376.955, 8.500],
  ["M9", 383.205, 8.500],
  ["M9", 370.705, 12.500],
  ["M9", 376.955, 12.500],
  ["M9", 383.205, 12.500],
  ["M9", 370.705, 16.500],
  ["M9", 376.955, 16.500],
  ["M9", 383.205, 16.500],
  ["M9", 370.705, 20.500],
  ["M9", 376.955, 20.500],
  ["M9", 383.205, 20.500],
  ["M9", 370.705, 54.500],
  ["M9", 376.955, 54.500],
  ["M9", 383.205, 54.500],
  ["M9", 370.705, 58.500],
  ["M9", 376.955, 58.500],
  ["M9", 383.205, 58.500],
  ["M9", 370.705, 62.500],
  ["M9", 376.955, 62.500],
  ["M9", 383.205, 62.500],
  ["M9", 370.705, 66.500],
  ["M9", 376.955, 66.500],
  ["M9", 383.205, 66.500],
  ["M9", 370.705, 70.500],
  ["M9", 376.955, 70.500],
  ["M9", 383.205, 70.500],
  ["M9", 370.705, 104.500],
  ["M9", 376.955, 104.500],
  ["M9", 383.205, 104.500],
  ["M9", 370.705, 108.500],
  ["M9", 376.955, 108.500],
  ["M9", 383.205, 108.500],
  ["M9", 370.705, 112.500],
  ["M9", 376.955, 112.500],
  ["M9", 383.205, 112.500],
  ["M9", 370.705, 116.500],
  ["M9", 376.955, 116.500],
  ["M9", 383.205, 116.500],
  ["M9", 370.705, 120.500],
  ["M9", 376.955, 120.500],
  ["M9", 383.205, 120.500],
  ["M9", 420.705, 4.500],
  ["M9", 426.955, 4.500],
  ["M9", 433.205, 4.500],
  ["M9", 420.705, 8.500],
  ["M9", 426.955, 8.500],
  ["M9", 433.205, 8.500],
  ["M9", 420.705, 12.500],
  ["M9", 426.955, 12.500],
  ["M9", 433.205, 12.500],
  ["M9", 420.705, 16.500],
  ["M9", 426.955, 16.500],
  ["M9", 433.205, 16.500],
  ["M9", 420.705, 20.500],
  ["M9", 426.955, 20.500],
  ["M9", 433.205, 20.500],
  ["M9", 420.705, 54.500],
  ["M9", 426.955, 54.500],
  ["M9", 433.205, 54.500],
  ["M9", 420.705, 58.500],
  ["M9", 426.955, 58.500],
  ["M9", 433.205, 58.500],
  ["M9", 420.705, 62.500],
  ["M9", 426.955, 62.500],
  ["M9", 433.205, 62.500],
  ["M9", 420.705, 66.500],
  ["M9", 426.955, 66.500],
  ["M9", 433.205, 66.500],
  ["M9", 420.705, 70.500],
  ["M9", 426.955, 70.500],
  ["M9", 433.205, 70.500],
  ["M9", 420.705, 104.500],
  ["M9", 426.955, 104.500],
  ["M9", 433.205, 104.500],
  ["M9", 420.705, 108.500],
  ["M9", 426.955, 108.500],
  ["M9", 433.205, 108.500],
  ["M9", 420.705, 112.500],
  ["M9", 426.955, 112.500],
  ["M9", 433.205, 112.500],
  ["M9", 420.705, 116.500],
  ["M9", 426.955, 116.500],
  ["M9", 433.205, 116.500],
  ["M9", 420.705, 120.500],
  ["M9", 426.955, 120.500],
  ["M9", 433.205, 120.500],
  ["M9", 470.705, 4.500],
  ["M9", 476.955, 4.500],
  ["M9", 483.205, 4.500],
  ["M9", 470.705, 8.500],
  ["M9", 476.955, 8.500],
  ["M9", 483.205, 8.500],
  ["M9", 470.705, 12.500],
  ["M9", 476.955, 12.500],
  ["M9", 483.205, 12.500],
  ["M9", 470.705, 16.500],
  ["M9", 476.955, 16.500],
  ["M9", 483.205, 16.500],
  ["M9", 470.705, 20.500],
  ["M9", 476.955, 20.500],
  ["M9", 483.205, 20.500],
  ["M9", 470.705, 54.500],
  ["M9", 476.955, 54.500],
  ["M9", 483.205, 54.500],
  ["M9", 470.705, 58.500],
  ["M9", 476.955, 58.500],
  ["M9", 483.205, 58.500],
  ["M9", 470.705, 62.500],
  ["M9", 476.955, 62.500],
  ["M9", 483.205, 62.500],
  ["M9", 470.705, 66.500],
  ["M9", 476.955, 66.500],
  ["M9", 483.205, 66.500],
  ["M9", 470.705, 70.500],
  ["M9", 476.955, 70.500],
  ["M9", 483.205, 70.500],
  ["M9", 470.705, 104.500],
  ["M9", 476.955, 104.500],
  ["M9", 483.205, 104.500],
  ["M9", 470.705, 108.500],
  ["M9", 476.955, 108.500],
  ["M9", 483.205, 108.500],
  ["M9", 470.705, 112.500],
  ["M9", 476.955, 112.500],
  ["M9", 483.205, 112.500],
  ["M9", 470.705, 116.500],
  ["M9", 476.955, 116.500],
  ["M9", 483.205, 116.500],
  ["M9", 470.705, 120.500],
  ["M9", 476.955, 120.500],
  ["M9", 483.205, 120.500],
  ["M9", 520.705, 4.500],
  ["M9", 526.955, 4.500],
  ["M9", 533.205, 4.500],
  ["M9", 520.705, 8.500],
  ["M9", 526.955, 8.500],
  ["M9", 533.205, 8.500],
  ["M9", 520.705, 12.500],
  ["M9", 526.955, 12.500],
  ["M9", 533.205, 12.500],
  ["M9", 520.705, 16.500],
  ["M9", 526.955, 16.500],
  ["M9", 533.205, 16.500],
  ["M9", 520.705, 20.500],
  ["M9", 526.955, 20.500],
  ["M9", 533.205, 20.500],
  ["M9", 520.705, 54.500],
  ["M9", 526.955, 54.500],
  ["M9", 533.205, 54.500],
  ["M9", 520.705, 58.500],
  ["M9", 526.955, 58.500],
  ["M9", 533.205, 58.500],
  ["M9", 520.705, 62.500],
  ["M9", 526.955, 62.500],
  ["M9", 533.205, 62.500],
  ["M9", 520.705, 66.500],
  ["M9", 526.955, 66.500],
  ["M9", 533.205, 66.500],
  ["M9", 520.705, 70.500],
  ["M9", 526.955, 70.500],
  ["M9", 533.205, 70.500],
  ["M9", 520.705, 104.500],
  ["M9", 526.955, 104.500],
  ["M9", 533.205, 104.500],
  ["M9", 520.705, 108.500],
  ["M9", 526.955, 108.500],
  ["M9", 533.205, 108.500],
  ["M9", 520.705, 112.500],
  ["M9", 526.955, 112.500],
  ["M9", 533.205, 112.500],
  ["M9", 520.705, 116.500],
  ["M9", 526.955, 116.500],
  ["M9", 533.205, 116.500],
  ["M9", 520.705, 120.500],
  ["M9", 526.955, 120.500],
  ["M9", 533.205, 120.500],
  ["M9", 570.705, 4.500],
  ["M9", 576.955, 4.500],
  ["M9", 583.205, 4.500],
  ["M9", 570.705, 8.500],
  ["M9", 576.955, 8.500],
  ["M9", 583.205, 8.500],
  ["M9", 570.705, 12.500],
  ["M9", 576.955, 12.500],
  ["M9", 583.205, 12.500],
  ["M9", 570.705, 16.500],
  ["M9", 576.955, 16.500],
  ["M9", 583.205, 16.500],
  ["M9", 570.705, 20.500],
  ["M9", 576.955, 20.500],
  ["M9", 583.205, 20.500],
  ["M9", 570.705, 54.500],
  ["M9", 576.955, 54.500],
  ["M9", 583.205, 54.500],
  ["M9", 570.705, 58.500],
  ["M9", 576.955, 58.500],
  ["M9", 583.205, 58.500],
  ["M9", 570.705, 62.500],
  ["M9", 576.955, 62.500],
  ["M9", 583.205, 62.500],
  ["M9", 570.705, 66.500],
  ["M9", 576.955, 66.500],
  ["M9", 583.205, 66.500],
  ["M9", 570.705, 70.500],
  ["M9", 576.955, 70.500],
  ["M9", 583.205, 70.500],
  ["M9", 570.705, 104.500],
  ["M9", 576.955, 104.500],
  ["M9", 583.205, 104.500],
  ["M9", 570.705, 108.500],
  ["M9", 576.955, 108.500],
  ["M9", 583.205, 108.500],
  ["M9", 570.705, 112.500],
  ["M9", 576.955, 112.500],
  ["M9", 583.205, 112.500],
  ["M9", 570.705, 116.500],
  ["M9", 576.955, 116.500],
  ["M9", 583.205, 116.500],
  ["M9", 570.705, 120.500],
  ["M9", 576.955, 120.500],
  ["M9", 583.205, 120.500],
  ["M9", 620.705, 4.500],
  ["M9", 626.955, 4.500],
  ["M9", 633.205, 4.500],
  ["M9", 620.705, 8.500],
  ["M9", 626.955, 8.500],
  ["M9", 633.205, 8.500],
  ["M9", 620.705, 12.500],
  ["M9", 626.955, 12.500],
  ["M9", 633.205, 12.500],
  ["M9", 620.705, 16.500],
  ["M9", 626.955, 16.500],
  ["M9", 633.205, 16.500],
  ["M9", 620.705, 20.500],
  ["M9", 626.955, 20.500],
  ["M9", 633.205, 20.500],
  ["M9", 620.705, 54.500],
  ["M9", 626.955, 54.500],
  ["M9", 633.205, 54.500],
  ["M9", 620.705, 58.500],
  ["M9", 626.955, 58.500],
  ["M9", 633.205, 58.500],
  ["M9", 620.705, 62.500],
  ["M9", 626.955, 62.500],
  ["M9", 633.205, 62.500],
  ["M9", 620.705, 66.500],
  ["M9", 626.955, 66.500],
  ["M9", 633.205, 66.500],
  ["M9", 620.705, 70.500],
  ["M9", 626.955, 70.500],
  ["M9", 633.205, 70.500],
  ["M9", 620.705, 104.500],
  ["M9", 626.955, 104.500],
  ["M9", 633.205, 104.500],
  ["M9", 620.705, 108.500],
  ["M9", 626.955, 108.500],
  ["M9", 633.205, 108.500],
  ["M9", 620.705, 112.500],
  ["M9", 626.955, 112.500],
  ["M9", 633.205, 112.500],
  ["M9", 620.705, 116.500],
  ["M9", 626.955, 116.500],
  ["M9", 633.205, 116.500],
  ["M9", 620.705, 120.500],
  ["M9", 626.955, 120.500],
  ["M9", 633.205, 120.500],
]
# VSS: 36 bumps, 540 feed points
sources.VSS = [
  ["M9", 42.580, 29.500],
  ["M9", 48.830, 29.500],
  ["M9", 55.080, 29.500],
  ["M9", 42.580, 33.500],
  ["M9", 48.830, 33.500],
  ["M9", 55.080, 33.500],
  ["M9", 42.580, 37.500],
  ["M9", 48.830, 37.500],
  ["M9", 55.080, 37.500],
  ["M9", 42.580, 41.500],
  ["M9", 48.830, 41.500],
  ["M9", 55.080, 41.500],
  ["M9", 42.580, 45.500],
  ["M9", 48.830, 45.500],
  ["M9", 55.080, 45.500],
  ["M9", 42.580, 79.500],
  ["M9", 48.830, 79.500],
  ["M9", 55.080, 79.500],
  ["M9", 42.580, 83.500],
  ["M9", 48.830, 83.500],
  ["M9", 55.080, 83.500],
  ["M9", 42.580, 87.500],
  ["M9", 48.830, 87.500],
  ["M9", 55.080, 87.500],
  ["M9", 42.580, 91.500],
  ["M9", 48.830, 91.500],
  ["M9", 55.080, 91.500],
  ["M9", 42.580, 95.500],
  ["M9", 48.830, 95.500],
  ["M9", 55.080, 95.500],
  ["M9", 42.580, 129.500],
  ["M9", 48.830, 129.500],
  ["M9", 55.080, 129.500],
  ["M9", 42.580, 133.500],
  ["M9", 48.830, 133.500],
  ["M9", 55.080, 133.500],
  ["M9", 42.580, 137.500],
  ["M9", 48.830, 137.500],
  ["M9", 55.080, 137.500],
  ["M9", 42.580, 141.500],
  ["M9", 48.830, 141.500],
  ["M9", 55.080, 141.500],
  ["M9", 42.580, 145.500],
  ["M9", 48.830, 145.500],
  ["M9", 55.080, 145.500],
  ["M9", 92.580, 29.500],
  ["M9", 98.830, 29.500],
  ["M9", 105.080, 29.500],
  ["M9", 92.580, 33.500],
  ["M9", 98.830, 33.500],
  ["M9", 105.080, 33.500],
  ["M9", 92.580, 37.500],
  ["M9", 98.830, 37.500],
  ["M9", 105.080, 37.500],
  ["M9", 92.580, 41.500],
  ["M9", 98.830, 41.500],
  ["M9", 105.080, 41.500],
  ["M9", 92.580, 45.500],
  ["M9", 98.830, 45.500],
  ["M9", 105.080, 45.500],
  ["M9", 92.580, 79.500],
  ["M9", 98.830, 79.500],
  ["M9", 105.080, 79.500],
  ["M9", 92.580, 83.500],
  ["M9", 98.830, 83.500],
  ["M9", 105.080, 83.500],
  ["M9", 92.580, 87.500],
  ["M9", 98.830, 87.500],
  ["M9", 105.080, 87.500],
  ["M9", 92.580, 91.500],
  ["M9", 98.830, 91.500],
  ["M9", 105.080, 91.500],
  ["M9", 92.580, 95.500],
  ["M9", 98.830, 95.500],
  ["M9", 105.080, 95.500],
  ["M9", 92.580, 129.500],
  ["M9", 98.830, 129.500],
  ["M9", 105.080, 129.500],
  ["M9", 92.580, 133.500],
  ["M9", 98.830, 133.500],
  ["M9", 105.080, 133.500],
  ["M9", 92.580, 137.500],
  ["M9", 98.830, 137.500],
  ["M9", 105.080, 137.500],
  ["M9", 92.580, 141.500],
  ["M9", 98.830, 141.500],
  ["M9", 105.080, 141.500],
  ["M9", 92.580, 145.500],
  ["M9", 98.830, 145.500],
  ["M9", 105.080, 145.500],
  ["M9", 142.580, 29.500],
  ["M9", 148.830, 29.500],
  ["M9", 155.080, 29.500],
  ["M9", 142.580, 33.500],
  ["M9", 148.830, 33.500],
  ["M9", 155.080, 33.500],
  ["M9", 142.580, 37.500],
  ["M9", 148.830, 37.500],
  ["M9", 155.080, 37.500],
  ["M9", 142.580, 41.500],
  ["M9", 148.830, 41.500],
  ["M9", 155.080, 41.500],
  ["M9", 142.580, 45.500],
  ["M9", 148.830, 45.500],
  ["M9", 155.080, 45.500],
  ["M9", 142.580, 79.500],
  ["M9", 148.830, 79.500],
  ["M9", 155.080, 79.500],
  ["M9", 142.580, 83.500],
  ["M9", 148.830, 83.500],
  ["M9", 155.080, 83.500],
  ["M9", 142.580, 87.500],
  ["M9", 148.830, 87.500],
  ["M9", 155.080, 87.500],
  ["M9", 142.580, 91.500],
  ["M9", 148.830, 91.500],
  ["M9", 155.080, 91.500],
  ["M9", 142.580, 95.500],
  ["M9", 148.830, 95.500],
  ["M9", 155.080, 95.500],
  ["M9", 142.580, 129.500],
  ["M9", 148.830, 129.500],
  ["M9", 155.080, 129.500],
  ["M9", 142.580, 133.500],
  ["M9", 148.830, 133.500],
  ["M9", 155.080, 133.500],
  ["M9", 142.580, 137.500],
  ["M9", 148.830, 137.500],
  ["M9", 155.080, 137.500],
  ["M9", 142.580, 141.500],
  ["M9", 148.830, 141.500],
  ["M9", 155.080, 141.500],
  ["M9", 142.580, 145.500],
  ["M9", 148.830, 145.500],
  ["M9", 155.080, 145.500],
  ["M9", 192.580, 29.500],
  ["M9", 198.830, 29.500],
  ["M9", 205.080, 29.500],
  ["M9", 192.580, 33.500],
  ["M9", 198.830, 33.500],
  ["M9", 205.080, 33.500],
  ["M9", 192.580, 37.500],
  ["M9", 198.830, 37.500],
  ["M9", 205.080, 37.500],
  ["M9", 192.580, 41.500],
  ["M9", 198.830, 41.500],
  ["M9", 205.080, 41.500],
  ["M9", 192.580, 45.500],
  ["M9", 198.830, 45.500],
  ["M9", 205.080, 45.500],
  ["M9", 192.580, 79.500],
  ["M9", 198.830, 79.500],
  ["M9", 205.080, 79.500],
  ["M9", 192.580, 83.500],
  ["M9", 198.830, 83.500],
  ["M9", 205.080, 83.500],
  ["M9", 192.580, 87.500],
  ["M9", 198.830, 87.500],
  ["M9", 205.080, 87.500],
  ["M9", 192.580, 91.500],
  ["M9", 198.830, 91.500],
  ["M9", 205.080, 91.500],
  ["M9", 192.580, 95.500],
  ["M9", 198.830, 95.500],
  ["M9", 205.080, 95.500],
  ["M9", 192.580, 129.500],
  ["M9", 198.830, 129.500],
  ["M9", 205.080, 129.500],
  ["M9", 192.580, 133.500],
  ["M9", 198.830, 133.500],
  ["M9", 205.080, 133.500],
  ["M9", 192.580, 137.500],
  ["M9", 198.830, 137.500],
  ["M9", 205.080, 137.500],
  ["M9", 192.580, 141.500],
  ["M9", 198.830, 141.500],
  ["M9", 205.080, 141.500],
  ["M9", 192.580, 145.500],
  ["M9", 198.830, 145.500],
  ["M9", 205.080, 145.500],
  ["M9", 242.580, 29.500],
  ["M9", 248.830, 29.500],
  ["M9", 255.080, 29.500],
  ["M9", 242.580, 33.500],
  ["M9", 248.830, 33.500],
  ["M9", 255.080, 33.500],
  ["M9", 242.580, 37.500],
  ["M9", 248.830, 37.500],
  ["M9", 255.080, 37.500],
  ["M9", 242.580, 41.500],
  ["M9", 248.830, 41.500],
  ["M9", 255.080, 41.500],
  ["M9", 242.580, 45.500],
  ["M9", 248.830, 45.500],
  ["M9", 255.080, 45.500],
  ["M9", 242.580, 79.500],
  ["M9", 248.830, 79.500],
  ["M9", 255.080, 79.500],
  ["M9", 242.580, 83.500],
  ["M9", 248.830, 83.500],
  ["M9", 255.080, 83.500],
  ["M9", 242.580, 87.500],
  ["M9", 248.830, 87.500],
  ["M9", 255.080, 87.500],
  ["M9", 242.580, 91.500],
  ["M9", 248.830, 91.500],
  ["M9", 255.080, 91.500],
  ["M9", 242.580, 95.500],
  ["M9", 248.830, 95.500],
  ["M9", 255.080, 95.500],
  ["M9", 242.580, 129.500],
  ["M9", 248.830, 129.500],
  ["M9", 255.080, 129.500],
  ["M9", 242.580, 133.500],
  ["M9", 248.830, 133.500],
  ["M9", 255.080, 133.500],
  ["M9", 242.580, 137.500],
  ["M9", 248.830, 137.500],
  ["M9", 255.080, 137.500],
  ["M9", 242.580, 141.500],
  ["M9", 248.830, 141.500],
  ["M9", 255.080, 141.500],
  ["M9", 242.580, 145.500],
  ["M9", 248.830, 145.500],
  ["M9", 255.080, 145.500],
  ["M9", 292.580, 29.500],
  ["M9", 298.830, 29.500],
  ["M9", 305.080, 29.500],
  ["M9", 292.580, 33.500],
  ["M9", 298.830, 33.500],
  ["M9", 305.080, 33.500],
  ["M9", 292.580, 37.500],
  ["M9", 298.830, 37.500],
  ["M9", 305.080, 37.500],
  ["M9", 292.580, 41.500],
  ["M9", 298.830, 41.500],
  ["M9", 305.080, 41.500],
  ["M9", 292.580, 45.500],
  ["M9", 298.830, 45.500],
  ["M9", 305.080, 45.500],
  ["M9", 292.580, 79.500],
  ["M9", 298.830, 79.500],
  ["M9", 305.080, 79.500],
  ["M9", 292.580, 83.500],
  ["M9", 298.830, 83.500],
  ["M9", 305.080, 83.500],
  ["M9", 292.580, 87.500],
  ["M9", 298.830, 87.500],
  ["M9", 305.080, 87.500],
  ["M9", 292.580, 91.500],
  ["M9", 298.830, 91.500],
  ["M9", 305.080, 91.500],
  ["M9", 292.580, 95.500],
  ["M9", 298.830, 95.500],
  ["M9", 305.080, 95.500],
  ["M9", 292.580, 129.500],
  ["M9", 298.830, 129.500],
  ["M9", 305.080, 129.500],
  ["M9", 292.580, 133.500],
  ["M9", 298.830, 133.500],
  ["M9", 305.080, 133.500],
  ["M9", 292.580, 137.500],
  ["M9", 298.830, 137.500],
  ["M9", 305.080, 137.500],
  ["M9", 292.580, 141.500],
  ["M9", 298.830, 141.500],
  ["M9", 305.080, 141.500],
  ["M9", 292.580, 145.500],
  ["M9", 298.830, 145.500],
  ["M9", 305.080, 145.500],
  ["M9", 342.580, 29.500],
  ["M9", 348.830, 29.500],
  ["M9", 355.080, 29.500],
  ["M9", 342.580, 33.500],
  ["M9", 348.830, 33.500],
  ["M9", 355.080, 33.500],
  ["M9", 342.580, 37.500],
  ["M9", 348.830, 37.500],
  ["M9", 355.080, 37.500],
  ["M9", 342.580, 41.500],
  ["M9", 348.830, 41.500],
  ["M9", 355.080, 41.500],
  ["M9", 342.580, 45.500],
  ["M9", 348.830, 45.500],
  ["M9", 355.080, 45.500],
  ["M9", 342.580, 79.500],
  ["M9", 348.830, 79.500],
  ["M9", 355.080, 79.500],
  ["M9", 342.580, 83.500],
  ["M9", 348.830, 83.500],
  ["M9", 355.080, 83.500],
  ["M9", 342.580, 87.500],
  ["M9", 348.830, 87.500],
  ["M9", 355.080, 87.500],
  ["M9", 342.580, 91.500],
  ["M9", 348.830, 91.500],
  ["M9", 355.080, 91.500],
  ["M9", 342.580, 95.500],
  ["M9", 348.830, 95.500],
  ["M9", 355.080, 95.500],
  ["M9", 342.580, 129.500],
  ["M9", 348.830, 129.500],
  ["M9", 355.080, 129.500],
  ["M9", 342.580, 133.500],
  ["M9", 348.830, 133.500],
  ["M9", 355.080, 133.500],
  ["M9", 342.580, 137.500],
  ["M9", 348.830, 137.500],
  ["M9", 355.080, 137.500],
  ["M9", 342.580, 141.500],
  ["M9", 348.830, 141.500],
  ["M9", 355.080, 141.500],
  ["M9", 342.580, 145.500],
  ["M9", 348.830, 145.500],
  ["M9", 355.080, 145.500],
  ["M9", 392.580, 29.500],
  ["M9", 398.830, 29.500],
  ["M9", 405.080, 29.500],
  ["M9", 392.580, 33.500],
  ["M9", 398.830, 33.500],
  ["M9", 405.080, 33.500],
  ["M9", 392.580, 37.500],
  ["M9", 398.830, 37.500],
  ["M9", 405.080, 37.500],
  ["M9", 392.580, 41.500],
  ["M9", 398.830, 41.500],
  ["M9", 405.080, 41.500],
  ["M9", 392.580, 45.500],
  ["M9", 398.830, 45.500],
  ["M9", 405.080, 45.500],
  ["M9", 392.580, 79.500],
  ["M9", 398.830, 79.500],
  ["M9", 405.080, 79.500],
  ["M9", 392.580, 83.500],
  ["M9", 398.830, 83.500],
  ["M9", 405.080, 83.500],
  ["M9", 392.580, 87.500],
  ["M9", 398.830, 87.500],
  ["M9", 405.080, 87.500],
  ["M9", 392.580, 91.500],
  ["M9", 398.830, 91.500],
  ["M9", 405.080, 91.500],
  ["M9", 392.580, 95.500],
  ["M9", 398.830, 95.500],
  ["M9", 405.080, 95.500],
  ["M9", 392.580, 129.500],
  ["M9", 398.830, 129.500],
  ["M9", 405.080, 129.500],
  ["M9", 392.580, 133.500],
  ["M9", 398.830, 133.500],
  ["M9", 405.080, 133.500],
  ["M9", 392.580, 137.500],
  ["M9", 398.830, 137.500],
  ["M9", 405.080, 137.500],
  ["M9", 392.580, 141.500],
  ["M9", 398.830, 141.500],
  ["M9", 405.080, 141.500],
  ["M9", 392.580, 145.500],
  ["M9", 398.830, 145.500],
  ["M9", 405.080, 145.500],
  ["M9", 442.580, 29.500],
  ["M9", 448.830, 29.500],
  ["M9", 455.080, 29.500],
  ["M9", 442.580, 33.500],
  ["M9", 448.830, 33.500],
  ["M9", 455.080, 33.500],
  ["M9", 442.580, 37.500],
  ["M9", 448.830, 37.500],
  ["M9", 455.080, 37.500],
  ["M9", 442.580, 41.500],
  ["M9", 448.830, 41.500],
  ["M9", 455.080, 41.500],
  ["M9", 442.580, 45.500],
  ["M9", 448.830, 45.500],
  ["M9", 455.080, 45.500],
  ["M9", 442.580, 79.500],
  ["M9", 448.830, 79.500],
  ["M9", 455.080, 79.500],
  ["M9", 442.580, 83.500],
  ["M9", 448.830, 83.500],
  ["M9", 455.080, 83.500],
  ["M9", 442.580, 87.500],
  ["M9", 448.830, 87.500],
  ["M9", 455.080, 87.500],
  ["M9", 442.580, 91.500],
  ["M9", 448.830, 91.500],
  ["M9", 455.080, 91.500],
  ["M9", 442.580, 95.500],
  ["M9", 448.830, 95.500],
  ["M9", 455.080, 95.500],
  ["M9", 442.580, 129.500],
  ["M9", 448.830, 129.500],
  ["M9", 455.080, 129.500],
  ["M9", 442.580, 133.500],
  ["M9", 448.830, 133.500],
  ["M9", 455.080, 133.500],
  ["M9", 442.580, 137.500],
  ["M9", 448.830, 137.500],
  ["M9", 455.080, 137.500],
  ["M9", 442.580, 141.500],
  ["M9", 448.830, 141.500],
  ["M9", 455.080, 141.500],
  ["M9", 442.580, 145.500],
  ["M9", 448.830, 145.500],
  ["M9", 455.080, 145.500],
  ["M9", 492.580, 29.500],
  ["M9", 498.830, 29.500],
  ["M9", 505.080, 29.500],
  ["M9", 492.580, 33.500],
  ["M9", 498.830, 33.500],
  ["M9", 505.080, 33.500],
  ["M9", 492.580, 37.500],
  ["M9", 498.830, 37.500],
  ["M9", 505.080, 37.500],
  ["M9", 492.580, 41.500],
  ["M9", 498.830, 41.500],
  ["M9", 505.080, 41.500],
  ["M9", 492.580, 45.500],
  ["M9", 498.830, 45.500],
  ["M9", 505.080, 45.500],
  ["M9", 492.580, 79.500],
  ["M9", 498.830, 79.500],
  ["M9", 505.080, 79.500],
  ["M9", 492.580, 83.500],
  ["M9", 498.830, 83.500],
  ["M9", 505.080, 83.500],
  ["M9", 492.580, 87.500],
  ["M9", 498.830, 87.500],
  ["M9", 505.080, 87.500],
  ["M9", 492.580, 91.500],
  ["M9", 498.830, 91.500],
  ["M9", 505.080, 91.500],
  ["M9", 492.580, 95.500],
  ["M9", 498.830, 95.500],
  ["M9", 505.080, 95.500],
  ["M9", 492.580, 129.500],
  ["M9", 498.830, 129.500],
  ["M9", 505.080, 129.500],
  ["M9", 492.580, 133.500],
  ["M9", 498.830, 133.500],
  ["M9", 505.080, 133.500],
  ["M9", 492.580, 137.500],
  ["M9", 498.830, 137.500],
  ["M9", 505.080, 137.500],
  ["M9", 492.580, 141.500],
  ["M9", 498.830, 141.500],
  ["M9", 505.080, 141.500],
  ["M9", 492.580, 145.500],
  ["M9", 498.830, 145.500],
  ["M9", 505.080, 145.500],
  ["M9", 542.580, 29.500],
  ["M9", 548.830, 29.500],
  ["M9", 555.080, 29.500],
  ["M9", 542.580, 33.500],
  ["M9", 548.830, 33.500],
  ["M9", 555.080, 33.500],
  ["M9", 542.580, 37.500],
  ["M9", 548.830, 37.500],
  ["M9", 555.080, 37.500],
  ["M9", 542.580, 41.500],
  ["M9", 548.830, 41.500],
  ["M9", 555.080, 41.500],
  ["M9", 542.580, 45.500],
  ["M9", 548.830, 45.500],
  ["M9", 555.080, 45.500],
  ["M9", 542.580, 79.500],
  ["M9", 548.830, 79.500],
  ["M9", 555.080, 79.500],
  ["M9", 542.580, 83.500],
  ["M9", 548.830, 83.500],
  ["M9", 555.080, 83.500],
  ["M9", 542.580, 87.500],
  ["M9", 548.830, 87.500],
  ["M9", 555.080, 87.500],
  ["M9", 542.580, 91.500],
  ["M9", 548.830, 91.500],
  ["M9", 555.080, 91.500],
  ["M9", 542.580, 95.500],
  ["M9", 548.830, 95.500],
  ["M9", 555.080, 95.500],
  ["M9", 542.580, 129.500],
  ["M9", 548.830, 129.500],
  ["M9", 555.080, 129.500],
  ["M9", 542.580, 133.500],
  ["M9", 548.830, 133.500],
  ["M9", 555.080, 133.500],
  ["M9", 542.580, 137.500],
  ["M9", 548.830, 137.500],
  ["M9", 555.080, 137.500],
  ["M9", 542.580, 141.500],
  ["M9", 548.830, 141.500],
  ["M9", 555.080, 141.500],
  ["M9", 542.580, 145.500],
  ["M9", 548.830, 145.500],
  ["M9", 555.080, 145.500],
  ["M9", 592.580, 29.500],
  ["M9", 598.830, 29.500],
  ["M9", 605.080, 29.500],
  ["M9", 592.580, 33.500],
  ["M9", 598.830, 33.500],
  ["M9", 605.080, 33.500],
  ["M9", 592.580, 37.500],
  ["M9", 598.830, 37.500],
  ["M9", 605.080, 37.500],
  ["M9", 592.580, 41.500],
  ["M9", 598.830, 41.500],
  ["M9", 605.080, 41.500],
  ["M9", 592.580, 45.500],
  ["M9", 598.830, 45.500],
  ["M9", 605.080, 45.500],
  ["M9", 592.580, 79.500],
  ["M9", 598.830, 79.500],
  ["M9", 605.080, 79.500],
  ["M9", 592.580, 83.500],
  ["M9", 598.830, 83.500],
  ["M9", 605.080, 83.500],
  ["M9", 592.580, 87.500],
  ["M9", 598.830, 87.500],
  ["M9", 605.080, 87.500],
  ["M9", 592.580, 91.500],
  ["M9", 598.830, 91.500],
  ["M9", 605.080, 91.500],
  ["M9", 592.580, 95.500],
  ["M9", 598.830, 95.500],
  ["M9", 605.080, 95.500],
  ["M9", 592.580, 129.500],
  ["M9", 598.830, 129.500],
  ["M9", 605.080, 129.500],
  ["M9", 592.580, 133.500],
  ["M9", 598.830, 133.500],
  ["M9", 605.080, 133.500],
  ["M9", 592.580, 137.500],
  ["M9", 598.830, 137.500],
  ["M9", 605.080, 137.500],
  ["M9", 592.580, 141.500],
  ["M9", 598.830, 141.500],
  ["M9", 605.080, 141.500],
  ["M9", 592.580, 145.500],
  ["M9", 598.830, 145.500],
  ["M9", 605.080, 145.500],
]

# -----------------------------------------------------------------------------
# Probe bench
# -----------------------------------------------------------------------------
# Binds probes into the sequencer, the ring slice and the tiles. They preset
# GROUPS below the bit 17 carry, hold the STALL flag register to its
# definition in every cycle and check the invariants behind the equivalent
# mutants. The mutants run on a flattened array with no such modules, so the
# probes stay unbound there and the bench runs its port checks alone.
[[extra_bench]]
top      = "attn_array_probe_tb"
files    = ["tests/attn_array_probe_tb.sv"]
plusargs = ["+test=carry +groups_preset=1fffe +seed=11 +period_ns=1.0", "+test=resets +seed=12 +period_ns=1.0", "+test=snapshot +seed=13 +period_ns=1.0"]

# -----------------------------------------------------------------------------
# Reset bench
# -----------------------------------------------------------------------------
# CONTROL.HOLD written during or just before rst_n, and a query beat accepted
# up to five cycles before rst_n falls. The bench checks the ports alone, so it
# runs unchanged on the flattened array of the mutants.
[[extra_bench]]
top      = "attn_array_reset_tb"
files    = ["tests/attn_array_reset_tb.sv"]
plusargs = ["+test=hold_reset +seed=21 +period_ns=1.0", "+test=beat_reset +seed=22 +period_ns=1.0"]
