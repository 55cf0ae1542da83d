include = "signoff/lsc_port.limits.toml"
design = "designs/lsc_port.json"

[files]
synth = "build/lsc_port/synth/lsc_port.v"
def = "build/lsc_port/final.def"
gds = "build/lsc_port/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/lsc_port.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsc_port.sdc"]

# SRAMs, as at the top
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Port budgets, shared out from the top's. The lanes are the top's, the
# stop outputs carry the top's 300 ps plus its own port buffer and wire,
# and the channel ports leave the top 300 ps of each clk_core cycle.
[[timing.port]]
name = "rx_data*"
modes = ["func"]
input_ns = [0.3, 0.95]
both_edges = true
against = "pin"

[[timing.port]]
name = "rx_stop*"
modes = ["func"]
output_ns = [0.0, 0.34]


# The scan ports keep the tester's 30% of their chain's clock, as in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Scan is stitched after placement, and both test pins are low in use.
# The capture flops are clocked apart on purpose: they sit on their own tree
# from the rx_clk pin, and their lanes are timed against that pin.
[[timing.offset]]
name = ["u_trace_rx/capture_*"]
reason = "capture flops on their own tree from the rx_clk pin, timed against the pin"

# Power comes from the partition bench's full-rate run of every core.
[power]
workload = "test=workload"

# the top bench, where the partition stands as each of the eight ports
[[extra_bench]]
top = "lsc_top_tb"
files = ["rtl/lsc_clock_divider.sv",
         "rtl/lsc_clock_mux.sv",
         "rtl/lsc_column.sv",
         "rtl/lsc_column_counters.sv",
         "rtl/lsc_comparator.sv",
         "rtl/lsc_csr.sv",
         "rtl/lsc_egress.sv",
         "rtl/lsc_egress_merge.sv",
         "rtl/lsc_hold_control.sv",
         "rtl/lsc_ingress.sv",
         "rtl/lsc_mismatch_log.sv",
         "rtl/lsc_ref_queue.sv",
         "rtl/lsc_ref_stage.sv",
         "rtl/lsc_report_stage.sv",
         "rtl/lsc_router.sv",
         "rtl/lsc_sram_256x128.sv",
         "rtl/lsc_sram_256x32.sv",
         "rtl/lsc_top.sv",
         "rtl/lsc_window_bank.sv",
         "tb/lsc_tb_pkg.sv",
         "tb/lsc_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=reset_core +then=queue_slots", "+test=reset_csr +then=discards", "+test=reset_host", "+test=reset_port +then=slow_core", "+test=reset_min", "+test=errors", "+test=mismatch", "+test=link_start +then=idle_core", "+test=egress", "+test=registers", "+test=reset_min +seed=2 +then=log_lost"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# crossings between rx_clk and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.u_fifo.wr_gray", "u_rx_fifo.u_fifo.rd_gray", "u_trace_rx.locked", "u_rx_fifo.u_fifo.rd_held",
        "u_rx_fifo.u_fifo.wr_cleared"]
reason = "Gray pointers of the rx FIFO, the receiver's lock level, the FIFO's read-side hold and the write side's answer to it, each through lsc_sync or lsc_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.u_fifo.g_entry*"]
reason = "the rx FIFO's words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_trace_rx.u_reset_sync.stage2"]
modes = ["func"]
reason = "the core reset enters the rx domain, and the rx reset the core domain, through lsc_reset_sync"
