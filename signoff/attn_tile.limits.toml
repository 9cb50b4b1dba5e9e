# attn_tile: the specification's limits for the hardened tile
kind = "block"
kit = "asap7"
cells = 52000                      # twice the planned 26,000 of a tile

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                    # 1 GHz speed grade (850 MHz in releases 1.0 to 1.4)
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 0.5                  # of the 2% in all, with 1.5% at the top

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 66.96 um square, the tile starting at 58%
max = 4484
