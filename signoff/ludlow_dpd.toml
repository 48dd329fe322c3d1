include = "signoff/ludlow_dpd.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]
patience = 4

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

[power]
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of both response codes is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at byte addresses, so address bits 1 and 0 are ignored"
