# attn_array: the specification's limits for the top level
kind = "block"
kit = "asap7"
cells = 34000                      # twice the spine's planned 17,000 of its own

[timing]
max_delay_ns = 1.0                 # crossings between clk and ring_clk: one core period

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0                    # 1 GHz speed grade (850 MHz in releases 1.0 to 1.4)
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0                   # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# Port budgets stay in ns at 1 GHz: the neighbours' delays do not scale with the clock

# Streams
[[timing.port]]
name = ["key_*", "value_*", "query_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.590]           # the ready outputs
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.590]            # out_ready
output_ns = [0.0, 0.640]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Start and done
[[timing.port]]
name = ["seq_*"]
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Clock, reset and the rest in the functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 1.5                  # of the 2% in all, with 0.5% inside the tile

[power]
macro_mw.fakeram_256x64 = 4.0

[[goal]]
figure = "bench_group_cycles"      # FIGURE group_cycles of the workload run, 1,024 keys
max = 1300

[[goal]]
figure = "power_mw"                # workload at TT: 141.42 mW at 850 MHz scaled to 1 GHz is 166.4 mW, plus 5%
max = 175

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 644.22 x 151.74 um, the top's own cells starting at 54%
max = 97760
