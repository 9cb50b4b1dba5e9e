# =============================================================================
# attn_tile.toml : sign-off configuration of the hardened tile
# =============================================================================
include = "signoff/attn_tile.limits.toml"
design  = "designs/attn_tile.json"

[files]
synth = "build/attn_tile/synth/attn_tile.v"
def   = "build/attn_tile/final/attn_tile.def"
gds   = "build/attn_tile/final/attn_tile.gds"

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
sdc  = ["constraints/attn_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/attn_tile.shift.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# A hop from tile to tile runs from a pin register, across its own tile
# (73 um), over the 4 um channel and into the next tile's pin register. With
# 35 ps of uncertainty it has 965 ps at 1 GHz, and each side of the boundary
# gets about half of it.
#
# Rows, broadcast and reset: the input budget of 500 ps leaves 465 ps from the
# pin to its register, which stands at the pin. The output budget of 500 ps
# leaves 465 ps for clock to output and the drive across the tile. At SS a
# register launches in about 70 ps and a repeated wire crosses 73 um in well
# under 200 ps, so each side needs under 300 ps, and both sides with the
# channel stay within the 965 ps of the hop.
#
# Scores: score_out is launched from a register at the inner pin and crosses
# only the channel into the neighbour's score_in. An input budget of 200 ps
# covers that clock to output and the channel, and leaves 765 ps for the row
# adder behind score_in. Seen from score_out, the neighbour needs the channel
# and that adder, so the output budget is 800 ps. That leaves 165 ps for the
# launching register and its pin buffer, with its clock up to 35 ps behind
# the mean arrival that the budget counts from.
#
# Scan shift runs at 10 ns with 4.0 ns on every port.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.500]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name     = ["key_in*", "value_in*", "bcast_in*", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name      = ["key_out*", "value_out*", "bcast_out*"]
modes     = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name     = ["score_in*"]
modes    = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name      = ["score_out*"]
modes     = ["func"]
output_ns = [0.0, 0.800]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped for scan flops and stitched by location after the first global placement"

# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
[power]
workload = "test=workload,period_ns=1.0"

# -----------------------------------------------------------------------------
# Benches of the tile alone
# -----------------------------------------------------------------------------
# The PE clock gate enables are checked on the tile alone, through probes
# bound to the clock gate cell, because the array's bench must not reach
# inside the design. The bench counts for coverage and mutants, not at a
# release.
[[extra_bench]]
top      = "attn_tile_gate_tb"
files    = ["tests/attn_tile_gate_tb.sv"]
plusargs = ["+seed=1 +period_ns=1.0", "+seed=2 +period_ns=1.0", "+seed=3 +period_ns=1.0"]
