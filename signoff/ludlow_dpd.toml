include = "signoff/ludlow_dpd.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"], ["test_clk", "test_axi_clk"]]
patience = 4

[files]
synth = "build/ludlow_dpd/synth.v"
odb = "build/ludlow_dpd/final.odb"
gds = "build/ludlow_dpd/final.gds"

[[rebuilt]]
committed = "views/*.lef"
built = "build/ludlow_dpd/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/ludlow_dpd/views/*.lib"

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

# Standard-cell power on the workload at the typical corner, the macros' figure left out: at least 10% below release
# 1.1, whose run r23 gave 66.903 mW in all less 37.928 mW of macros, 28.974 mW.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 26.07

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of both response codes is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at byte addresses, so address bits 1 and 0 are ignored"

# own checks on their plants
# A stage's stamp hashes its command line, thread count included, so -o keeps make from rebuilding the copied stages
# when the check runs with THREADS=1.
[[fault]]
name = "cut_scan_chain"
build = "env DATABASE=build/ludlow_dpd/final.odb OUTPUT=build/ludlow_dpd/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/scan_cut.tcl"
command = "make -o final scan-shift THREADS=1"
says = "scan shift FAILED on build/ludlow_dpd/final.odb: 1 of 8 chains do not flush"
needs = ["build/ludlow_dpd/final.odb"]

[[fault]]
name = "lost_reset"
build = "tclsh tests/cases/lost_reset.tcl build/ludlow_dpd/synth.v build/ludlow_dpd/synth.v"
command = "make -o synth -o final reset-x THREADS=1"
says = "reset x FAILED on build/ludlow_dpd/synth.v: an unknown control output"
needs = ["build/ludlow_dpd/synth.v", "build/ludlow_dpd/final.odb"]

[[fault]]
name = "moved_slice_register"
build = "env DATABASE=build/ludlow_dpd/final.odb OUTPUT=build/ludlow_dpd/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/moved_register.tcl"
command = "make -o final slices-final THREADS=1"
says = "slices-final: registers over the bound"
needs = ["build/ludlow_dpd/final.odb"]

[[fault]]
name = "late_sram_clock"
build = "env DATABASE=build/ludlow_dpd/final.odb OUTPUT=build/ludlow_dpd/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/late_sram_clock.tcl"
command = "make -o final clocks THREADS=1"
says = "clocks FAILED: u_memories.u_capture.u_ram leads the core_clk mean by"
needs = ["build/ludlow_dpd/final.odb", "build/ludlow_dpd/final.spef"]

[[fault]]
name = "cut_axi_clock"
build = "env DATABASE=build/ludlow_dpd/final.odb OUTPUT=build/ludlow_dpd/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/cut_axi_clock.tcl"
command = "env BUILD_DIR=build/ludlow_dpd CORNER=TC MODE=func DATABASE=build/ludlow_dpd/final.odb SPEF=build/ludlow_dpd/final.spef openroad -no_init -no_splash -threads 1 -exit flow/checks/crossings.tcl"
says = "crossings FAILED: no setup path from core_clk to axi_clk in mode func at TC"
needs = ["build/ludlow_dpd/final.odb", "build/ludlow_dpd/final.spef"]

[[fault]]
name = "untied_spare"
build = "env DATABASE=build/ludlow_dpd/final.odb OUTPUT=build/ludlow_dpd/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/untied_spare.tcl"
command = "make -o final spares THREADS=1"
says = "spares FAILED: spare_g0000_nand2x1_0/A: not on a spare tie cell (net scan_en)"
needs = ["build/ludlow_dpd/final.odb"]

[[fault]]
name = "slvt_share"
build = "env DATABASE=build/ludlow_dpd/final.odb OUTPUT=build/ludlow_dpd/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/slvt_swap.tcl"
command = "make -o final slvt-final THREADS=1"
says = "slvt check FAILED on build/ludlow_dpd/final.odb"
needs = ["build/ludlow_dpd/final.odb"]

[[fault]]
name = "changed_view_arc"
build = "tclsh tests/cases/changed_arc.tcl build/ludlow_dpd/views/ludlow_dpd_TT.lib build/ludlow_dpd/views/ludlow_dpd_TT.lib"
command = "make -o views views-check THREADS=1"
says = "setup tx_valid: flat"
needs = ["build/ludlow_dpd/final.odb", "build/ludlow_dpd/final.spef", "build/ludlow_dpd/views/ludlow_dpd.v"]

[[fault]]
name = "turned_macro"
build = "env DATABASE=build/ludlow_dpd/place.odb OUTPUT=build/ludlow_dpd/place.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/turned_macro.tcl"
command = "env BUILD_DIR=build/ludlow_dpd DATABASE=build/ludlow_dpd/place.odb openroad -no_init -no_splash -threads 1 -exit flow/checks/floorplan.tcl"
says = "macros: u_capture is MY, plan R0"
needs = ["build/ludlow_dpd/place.odb", "build/ludlow_dpd/floorplan.odb"]

[[fault]]
name = "open_scan_enable"
build = "env DATABASE=build/ludlow_dpd/place.odb OUTPUT=build/ludlow_dpd/place.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/open_scan_enable.tcl"
command = "env BUILD_DIR=build/ludlow_dpd DATABASE=build/ludlow_dpd/place.odb openroad -no_init -no_splash -threads 1 -exit flow/checks/floorplan.tcl"
says = "/SE is not on scan_en"
needs = ["build/ludlow_dpd/place.odb", "build/ludlow_dpd/floorplan.odb"]

[[fault]]
name = "loose_macro"
build = "env DATABASE=build/ludlow_dpd/place.odb OUTPUT=build/ludlow_dpd/place.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/loose_macro.tcl"
command = "env BUILD_DIR=build/ludlow_dpd MODE=func LEGAL=0 DATABASE=build/ludlow_dpd/place.odb openroad -no_init -no_splash -threads 1 -exit flow/checks/design.tcl"
says = "macro u_memories.u_capture.u_ram: not fixed (PLACED)"
needs = ["build/ludlow_dpd/place.odb"]

[[fault]]
name = "extra_macro"
build = "env DATABASE=build/ludlow_dpd/floorplan.odb OUTPUT=build/ludlow_dpd/floorplan.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/extra_macro.tcl"
command = "env BUILD_DIR=build/ludlow_dpd START=1 DATABASE=build/ludlow_dpd/floorplan.odb openroad -no_init -no_splash -threads 1 -exit flow/checks/utilization.tcl"
says = "utilization check FAILED on build/ludlow_dpd/floorplan.odb"
needs = ["build/ludlow_dpd/floorplan.odb"]
