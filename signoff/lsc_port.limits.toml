# Port partition: the specification's limits.

kind = "block"
kit = "asap7"

# Ceiling on the planned size: twice the estimate of 35,000 cells.
cells = 70000

# Share of the 2% static drop per rail; the top takes the other 1.5%.
[limits]
ir_drop_pct = 0.5

# Partitions route on M1 to M6.
[routing]
top_layer = "M6"

# Scan shift at 100 MHz on every clock pin.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Forwarded trace clock, 400 MHz.
[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

# clk_core, 1.35 GHz.
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0222]

# Die area at the starting utilization of 68%, held from the RTL freeze
# (8,787 um2, within 3%).
[[goal]]
figure = "die_area_um2"
min = 8520.0
max = 9050.0
