include = "signoff/lsc_top.limits.toml"
design = "designs/lsc_top.json"

# clk_csr is clk_core divided by two, and every path between them is timed.
related_clocks = [["clk_core", "clk_csr"]]

# The timing audit at SS in func did not finish within the 60 minutes that
# the run's own patience gives a design of this size (run TS1).
patience = 6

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

# Scan is stitched after placement, and both test pins are low in use. The
# top's clk_core chains end on the first partition's scan inputs, which the
# partition does not read with scan_en low, so those pins are held too.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "lsc_port/scan_in" = 0 }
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

# pins that the interface leaves unused
[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register access completes with OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_wstrb"]
reason = "byte strobes and address bits [1:0] are ignored, so every access is to a whole word"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register field lies above bit 8"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[160]", "s_axis_tdata[161]", "s_axis_tdata[162]", "s_axis_tdata[163]", "s_axis_tdata[164]", "s_axis_tdata[165]", "s_axis_tdata[166]", "s_axis_tdata[167]", "s_axis_tdata[168]", "s_axis_tdata[169]", "s_axis_tdata[170]", "s_axis_tdata[171]", "s_axis_tdata[172]", "s_axis_tdata[173]", "s_axis_tdata[174]", "s_axis_tdata[175]", "s_axis_tdata[176]", "s_axis_tdata[177]", "s_axis_tdata[178]", "s_axis_tdata[179]", "s_axis_tdata[180]", "s_axis_tdata[181]", "s_axis_tdata[182]", "s_axis_tdata[183]", "s_axis_tdata[184]", "s_axis_tdata[185]", "s_axis_tdata[186]", "s_axis_tdata[187]", "s_axis_tdata[188]", "s_axis_tdata[189]", "s_axis_tdata[190]", "s_axis_tdata[191]", "s_axis_tdata[192]", "s_axis_tdata[193]", "s_axis_tdata[194]", "s_axis_tdata[195]", "s_axis_tdata[196]", "s_axis_tdata[197]", "s_axis_tdata[198]", "s_axis_tdata[199]", "s_axis_tdata[200]", "s_axis_tdata[201]", "s_axis_tdata[202]", "s_axis_tdata[203]", "s_axis_tdata[204]", "s_axis_tdata[205]", "s_axis_tdata[206]", "s_axis_tdata[207]", "s_axis_tdata[208]", "s_axis_tdata[209]", "s_axis_tdata[210]", "s_axis_tdata[211]", "s_axis_tdata[212]", "s_axis_tdata[213]", "s_axis_tdata[214]", "s_axis_tdata[215]", "s_axis_tdata[216]", "s_axis_tdata[217]", "s_axis_tdata[218]", "s_axis_tdata[219]", "s_axis_tdata[220]", "s_axis_tdata[221]", "s_axis_tdata[222]", "s_axis_tdata[223]", "s_axis_tdata[224]", "s_axis_tdata[225]", "s_axis_tdata[226]", "s_axis_tdata[227]", "s_axis_tdata[228]", "s_axis_tdata[229]", "s_axis_tdata[230]", "s_axis_tdata[231]", "s_axis_tdata[232]", "s_axis_tdata[233]", "s_axis_tdata[234]", "s_axis_tdata[235]", "s_axis_tdata[236]", "s_axis_tdata[237]", "s_axis_tdata[238]", "s_axis_tdata[239]", "s_axis_tdata[240]", "s_axis_tdata[241]", "s_axis_tdata[242]", "s_axis_tdata[243]", "s_axis_tdata[244]", "s_axis_tdata[245]", "s_axis_tdata[246]", "s_axis_tdata[247]", "s_axis_tdata[248]", "s_axis_tdata[249]", "s_axis_tdata[250]", "s_axis_tdata[251]", "s_axis_tdata[252]", "s_axis_tdata[253]", "s_axis_tdata[254]", "s_axis_tdata[255]"]
reason = "a reference record fills TDATA[159:0] of its beat, and the bits above are ignored"

# The rx scan chains start at the top's scan inputs and enter each partition
# straight, so in func mode an asynchronous pin meets an rx clock there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "scan inputs, held by the tester; in func mode scan_en is 0, so no flop takes its scan input and nothing crosses"
