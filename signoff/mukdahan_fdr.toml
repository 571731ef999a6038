include = "signoff/mukdahan_fdr.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/mukdahan_fdr/1_synth.v"
odb = "build/mukdahan_fdr/final.odb"
gds = "build/mukdahan_fdr/final.gds"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# hresetn is the AHB-Lite reset, released synchronously to hclk, so it takes
# the AHB budget of 45% of the fabric period.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_pct = [0, 45]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched into eight chains by the flow after synthesis"
