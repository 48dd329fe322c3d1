include = "signoff/ludlow_dpd.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/ludlow_dpd/synth.v"
odb = "build/ludlow_dpd/final.odb"
gds = "build/ludlow_dpd/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched by placement"
