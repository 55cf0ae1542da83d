include = "signoff/lsc_top.limits.toml"
design = "designs/lsc_top.json"

# clk_csr is clk_core divided by two, and every path between them is timed.
related_clocks = [["clk_core", "clk_csr"]]

[vars]
port_views = "build/lsc_port/views"

[files]
synth = "build/lsc_top/synth/lsc_top.v"
def = "build/lsc_top/final.def"
gds = "build/lsc_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/lsc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsc_top.sdc"]

# SRAMs of the window banks
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# port partition, hardened
[[macro]]
name = "lsc_port"
lef = "$port_views/lsc_port.lef"
gds = "$port_views/lsc_port.gds"
lib = { slow = "$port_views/lsc_port_slow.lib", typical = "$port_views/lsc_port_typical.lib", fast = "$port_views/lsc_port_fast.lib" }


# The scan ports keep the tester's 30% of their chain's clock in func as in
# shift, but for those that the SDC bounds instead.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# further runs of the top bench, beyond the design's twelve
[[extra_bench]]
top = "lsc_top_tb"
files = ["tb/lsc_tb_pkg.sv", "tb/lsc_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=link_start", "+test=discards", "+test=log_lost"]

# Scan is stitched after placement, and both test pins are low in use.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_csr_n", "rst_host_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through lsc_reset_sync in each domain that they clear"

[[crossing]]
scheme = "reset"
from = ["u_reset_core.stage2", "u_reset_host_core.stage2", "u_reset_host.stage2", "u_reset_core_host.stage2"]
modes = ["func"]
reason = "either stream reset clears both halves of the host stream FIFOs, each half seeing the other's through lsc_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.wr_gray", "u_ingress.u_fifo.rd_gray", "u_ingress.u_fifo.rd_held", "u_ingress.host_gray",
        "u_egress.u_fifo.wr_gray", "u_egress.u_fifo.rd_gray", "u_egress.u_fifo.rd_held",
        "u_ingress.u_fifo.wr_cleared", "u_egress.u_fifo.wr_cleared"]
reason = "Gray pointers, read-side holds and the write sides' answers to them in the host stream FIFOs, and the ingress's Gray count of accepted beats, each through lsc_sync or lsc_reset_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.g_entry*", "u_egress.u_fifo.g_entry*"]
reason = "the host stream FIFOs' words are read only behind the synchronized write pointer"
