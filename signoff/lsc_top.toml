include = "signoff/lsc_top.limits.toml"
design = "designs/lsc_top.json"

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

# The scan chains do not shift in functional mode, but their ports keep a
# budget there against the clock of their chain.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Scan is stitched after placement, and both test pins are low in use.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"
