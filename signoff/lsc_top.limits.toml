# Top level: the specification's limits.

kind = "block"
kit = "asap7"

# Ceiling on the planned size of the top's own logic: twice the estimate of 35,000 cells.
cells = 70000

# Share of the 2% static drop per rail; each partition takes the other 0.5%.
[limits]
ir_drop_pct = 1.5

# The top routes on M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis.
[power]
macro_mw.fakeram_256x128 = 1.2
macro_mw.fakeram7_256x32 = 0.5

# Scan shift at 100 MHz on every clock pin.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# clk_core divided by two, inside and on its output pin.
[[timing.clock]]
name = "clk_csr*"
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.0444]

# Forwarded trace clocks, 400 MHz.
[[timing.clock]]
name = "rx*_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "clk_host"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.03]

# clk_core, 1.35 GHz.
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0222]

# Center-aligned DDR: valid 300 ps before and after each edge at the pins.
[[timing.port]]
name = "rx*_data"
modes = ["func"]
input_ns = [0.3, 0.95]
both_edges = true
against = "pin"

# The link PHY sits next to the stop outputs.
[[timing.port]]
name = "rx*_stop"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# The register fabric is far and runs on the clk_csr pin.
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
against = "pin"

# Tester budget in shift.
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_mrecords_per_s"
min = 800.0

# Die area at the starting utilization of 62%, held from the RTL freeze
# (197,700 um2, within 3%).
[[goal]]
figure = "die_area_um2"
min = 191700.0
max = 203600.0
