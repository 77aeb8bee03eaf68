kind = "block"
kit = "asap7"
cells = 100000                  # ceiling, twice the planned 50,000

# CLOCKS
# The 1.2 GHz grade: 833 ps at SS, the other clocks as in the base limits
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# PORTS
# The neighbours' delays are absolute and do not scale with the core clock
[[timing.port]]
name = "host_t*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "tx_t*"
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.5]

# LAYOUT AND POWER
[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2.5 mW a macro at 1.1 GHz, scaled with the access rate to 1.2 GHz and rounded up
[power]
macro_mw.fakeram7_128x64 = 2.75
macro_mw.fakeram7_64x256 = 2.75

# THROUGHPUT
# 540 cycles per 256-element vector without bank conflicts, 5% for conflicts under random addresses
[[goal]]
figure = "bench_vector_cycles"
max = 567

# OUTLINE
# The outline of the base grade, so that the 1.2 GHz grade drops into the same place
[[goal]]
figure = "die_area_um2"
max = 42715
