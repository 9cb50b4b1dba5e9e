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
# Every hop between tiles has exactly one register, and a tile is 73 um across
# with a 4 um channel to its neighbour. Of the 1,176 ps period, 35 ps go to
# uncertainty, so a hop path has 1,141 ps from clock to capture.
#
# Rows, broadcast, reset: the neighbour's pin register launches at its own
# edge and drives across the neighbour (73 um) and the channel. That takes
# clock to output, about 0.5 ns of repeated wire and the channel, so the input
# budget is 600 ps and leaves 541 ps from this pin to its pin register.
# The matching output budget is also 600 ps. The channel and the neighbour's
# pin register need far less, so the drive across this tile gets 541 ps and
# the two halves of the hop overlap by about 60 ps of margin.
#
# Scores: score_out is launched from a register at the inner pin and crosses
# only the channel into the neighbour's score_in, so 200 ps covers clock to
# output and the channel. The neighbour's row adder then has the rest of the
# period before its score_out register, which this tile sees as a 950 ps
# output budget (1,141 ps less the 191 ps that the launch side uses).
#
# Scan shift runs at 10 ns with 4.0 ns on every port.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.200]
output_ns = [0.0, 0.600]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name     = ["key_in*", "value_in*", "bcast_in*", "rst_n"]
modes    = ["func"]
input_ns = [0.0, 0.600]

[[timing.port]]
name      = ["key_out*", "value_out*", "bcast_out*"]
modes     = ["func"]
output_ns = [0.0, 0.600]

[[timing.port]]
name     = ["score_in*"]
modes    = ["func"]
input_ns = [0.0, 0.200]

[[timing.port]]
name      = ["score_out*"]
modes     = ["func"]
output_ns = [0.0, 0.950]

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
