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
# are synchronous and timed on their own clocks, so neither crosses.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.snapshot_req", "u_ring.snapshot_ack", "u_ring.control_req", "u_ring.control_ack"]
reason = "request and acknowledge of the two handshakes, each taken through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.snapshot_data", "u_ring.control_data"]
reason = "data registers load only while request and acknowledge are both low, and the far side takes them on the synchronized request"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
workload = "test=workload"

# -----------------------------------------------------------------------------
# Probe bench
# -----------------------------------------------------------------------------
# Binds probes into the sequencer, the ring slice and the tiles. They preset
# GROUPS below the bit 17 carry and check the invariants behind the equivalent
# mutants. The mutants run on a flattened array with no such modules, so the
# probes stay unbound there and the bench runs its port checks alone.
[[extra_bench]]
top      = "attn_array_probe_tb"
files    = ["tests/attn_array_probe_tb.sv"]
plusargs = ["+test=carry +groups_preset=1fffe +seed=11", "+test=resets +seed=12"]
