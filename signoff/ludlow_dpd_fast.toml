# Ludlow-DPD speed grade fast: the release's RTL, built from synthesis at 1351.68 MHz with axi_clk at half that, in
# the release's outline and pins (specification, section Speed grade fast)
include = "signoff/ludlow_dpd_fast.limits.toml"
design = "grades/fast/design.json"
related_clocks = [["core_clk", "axi_clk"], ["test_clk", "test_axi_clk"]]
patience = 4

[files]
synth = "build/ludlow_dpd_fast/synth.v"
odb = "build/ludlow_dpd_fast/final.odb"
gds = "build/ludlow_dpd_fast/final.gds"

[[rebuilt]]
committed = "views/fast/*.lef"
built = "build/ludlow_dpd_fast/views/*.lef"

[[rebuilt]]
committed = "views/fast/*.lib"
built = "build/ludlow_dpd_fast/views/*.lib"

[[mode]]
name = "func"
sdc = ["constraints/fast/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fast/scan_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched by placement"

# the workload at the grade's clock
[power]
workload = "test=workload,period_ns=0.7398"

# Standard-cell power on the workload at the typical corner, the macros' figure left out: release 1.2's goal of
# 26.07 mW scaled by the clock ratio 1.1, so that the grade keeps the energy per sample.
[[goal]]
figure = "standard_cell_power_mw"
value = "power_mw - macro_power_mw"
max = 28.67

# the specification's design margins: setup at SS, hold at SS and FF in both modes (TT is held to them too)
[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0.006

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR, so bit 0 of both response codes is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words at byte addresses, so address bits 1 and 0 are ignored"

# own checks at this level, on its own build
[[fault]]
name = "cut_scan_chain"
build = "env DATABASE=build/ludlow_dpd_fast/final.odb OUTPUT=build/ludlow_dpd_fast/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/scan_cut.tcl"
command = "make -o final scan-shift THREADS=1 BUILD=build/ludlow_dpd_fast GRADE=fast"
says = "scan shift FAILED on build/ludlow_dpd_fast/final.odb: 1 of 8 chains do not flush"
needs = ["build/ludlow_dpd_fast/final.odb"]

[[fault]]
name = "lost_reset"
build = "tclsh tests/cases/lost_reset.tcl build/ludlow_dpd_fast/synth.v build/ludlow_dpd_fast/synth.v"
command = "make -o synth -o final reset-x THREADS=1 BUILD=build/ludlow_dpd_fast GRADE=fast"
says = "reset x FAILED on build/ludlow_dpd_fast/synth.v: an unknown control output"
needs = ["build/ludlow_dpd_fast/synth.v", "build/ludlow_dpd_fast/final.odb"]

[[fault]]
name = "moved_slice_register"
build = "env DATABASE=build/ludlow_dpd_fast/final.odb OUTPUT=build/ludlow_dpd_fast/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/moved_register.tcl"
command = "make -o final slices-final THREADS=1 BUILD=build/ludlow_dpd_fast GRADE=fast"
says = "slices-final: registers over the bound"
needs = ["build/ludlow_dpd_fast/final.odb"]

[[fault]]
name = "late_sram_clock"
build = "env DATABASE=build/ludlow_dpd_fast/final.odb OUTPUT=build/ludlow_dpd_fast/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/late_sram_clock.tcl"
command = "make -o final clocks THREADS=1 BUILD=build/ludlow_dpd_fast GRADE=fast"
says = "clocks FAILED: u_memories.u_capture.u_ram leads the core_clk mean by"
needs = ["build/ludlow_dpd_fast/final.odb", "build/ludlow_dpd_fast/final.spef"]

[[fault]]
name = "cut_axi_clock"
build = "env DATABASE=build/ludlow_dpd_fast/final.odb OUTPUT=build/ludlow_dpd_fast/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/cut_axi_clock.tcl"
command = "env GRADE=fast BUILD_DIR=build/ludlow_dpd_fast CORNER=TC MODE=func DATABASE=build/ludlow_dpd_fast/final.odb SPEF=build/ludlow_dpd_fast/final.spef openroad -no_init -no_splash -threads 1 -exit flow/checks/crossings.tcl"
says = "crossings FAILED: no setup path from core_clk to axi_clk in mode func at TC"
needs = ["build/ludlow_dpd_fast/final.odb", "build/ludlow_dpd_fast/final.spef"]

[[fault]]
name = "untied_spare"
build = "env DATABASE=build/ludlow_dpd_fast/final.odb OUTPUT=build/ludlow_dpd_fast/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/untied_spare.tcl"
command = "make -o final spares THREADS=1 BUILD=build/ludlow_dpd_fast GRADE=fast"
says = "spares FAILED: spare_g0000_nand2x1_0/A: not on a spare tie cell (net scan_en)"
needs = ["build/ludlow_dpd_fast/final.odb"]

[[fault]]
name = "slvt_share"
build = "env DATABASE=build/ludlow_dpd_fast/final.odb OUTPUT=build/ludlow_dpd_fast/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/slvt_swap.tcl"
command = "make -o final slvt-final THREADS=1 BUILD=build/ludlow_dpd_fast GRADE=fast"
says = "slvt check FAILED on build/ludlow_dpd_fast/final.odb"
needs = ["build/ludlow_dpd_fast/final.odb"]

[[fault]]
name = "changed_view_arc"
build = "tclsh tests/cases/changed_arc.tcl build/ludlow_dpd_fast/views/ludlow_dpd_TT.lib build/ludlow_dpd_fast/views/ludlow_dpd_TT.lib"
command = "make -o views -o final views-check THREADS=1 BUILD=build/ludlow_dpd_fast GRADE=fast"
says = "setup tx_valid: flat"
needs = ["build/ludlow_dpd_fast/final.odb", "build/ludlow_dpd_fast/final.spef", "build/ludlow_dpd_fast/views/ludlow_dpd.v"]

[[fault]]
name = "late_port_register"
build = "env DATABASE=build/ludlow_dpd_fast/final.odb OUTPUT=build/ludlow_dpd_fast/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/late_port_register.tcl"
command = "make -o final clocks THREADS=1 BUILD=build/ludlow_dpd_fast GRADE=fast"
says = "clocks FAILED: a port register of core_clk lies"
needs = ["build/ludlow_dpd_fast/final.odb", "build/ludlow_dpd_fast/final.spef"]

[[fault]]
name = "moved_pin"
build = "sed -i 's/RECT  0 117.36 0.5 117.384 ;/RECT  0 117.144 0.5 117.168 ;/' build/ludlow_dpd_fast/views/ludlow_dpd.lef"
command = "python3 scripts/lef_dropin.py views/eco1/ludlow_dpd.lef build/ludlow_dpd_fast/views/ludlow_dpd.lef"
says = "lef drop-in FAILED: 1 differences"
needs = ["build/ludlow_dpd_fast/views/ludlow_dpd.lef"]

[[fault]]
name = "near_wires"
build = "env DATABASE=build/ludlow_dpd_fast/final.odb OUTPUT=build/ludlow_dpd_fast/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/near_wires.tcl"
command = "make -o final router-drc THREADS=1 BUILD=build/ludlow_dpd_fast GRADE=fast"
says = "router drc FAILED: confirmed marker"
needs = ["build/ludlow_dpd_fast/final.odb"]

[[fault]]
name = "turned_macro"
build = "env DATABASE=build/ludlow_dpd_fast/place.odb OUTPUT=build/ludlow_dpd_fast/place.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/turned_macro.tcl"
command = "env GRADE=fast BUILD_DIR=build/ludlow_dpd_fast DATABASE=build/ludlow_dpd_fast/place.odb openroad -no_init -no_splash -threads 1 -exit flow/checks/floorplan.tcl"
says = "macros: u_capture is MY, plan R0"
needs = ["build/ludlow_dpd_fast/place.odb", "build/ludlow_dpd_fast/floorplan.odb"]

[[fault]]
name = "open_scan_enable"
build = "env DATABASE=build/ludlow_dpd_fast/place.odb OUTPUT=build/ludlow_dpd_fast/place.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/open_scan_enable.tcl"
command = "env GRADE=fast BUILD_DIR=build/ludlow_dpd_fast DATABASE=build/ludlow_dpd_fast/place.odb openroad -no_init -no_splash -threads 1 -exit flow/checks/floorplan.tcl"
says = "/SE is not on scan_en"
needs = ["build/ludlow_dpd_fast/place.odb", "build/ludlow_dpd_fast/floorplan.odb"]

[[fault]]
name = "loose_macro"
build = "env DATABASE=build/ludlow_dpd_fast/place.odb OUTPUT=build/ludlow_dpd_fast/place.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/loose_macro.tcl"
command = "env GRADE=fast BUILD_DIR=build/ludlow_dpd_fast MODE=func LEGAL=0 DATABASE=build/ludlow_dpd_fast/place.odb openroad -no_init -no_splash -threads 1 -exit flow/checks/design.tcl"
says = "macro u_memories.u_capture.u_ram: not fixed (PLACED)"
needs = ["build/ludlow_dpd_fast/place.odb"]

[[fault]]
name = "extra_macro"
build = "env DATABASE=build/ludlow_dpd_fast/floorplan.odb OUTPUT=build/ludlow_dpd_fast/floorplan.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/extra_macro.tcl"
command = "env GRADE=fast BUILD_DIR=build/ludlow_dpd_fast START=1 DATABASE=build/ludlow_dpd_fast/floorplan.odb openroad -no_init -no_splash -threads 1 -exit flow/checks/utilization.tcl"
says = "utilization check FAILED on build/ludlow_dpd_fast/floorplan.odb"
needs = ["build/ludlow_dpd_fast/floorplan.odb"]
