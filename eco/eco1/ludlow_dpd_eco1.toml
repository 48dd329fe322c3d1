# Ludlow-DPD after its first metal-only change (eco1): release 1.3's final layout with the two clip flags of STATUS
# made from its spare cells and new metal (specification, section Metal-only change eco1)
include = "signoff/ludlow_dpd_eco1.limits.toml"
design = "eco/eco1/design.json"
related_clocks = [["core_clk", "axi_clk"], ["test_clk", "test_axi_clk"]]
patience = 4

[files]
synth = "build/ludlow_dpd_eco1/synth.v"
odb = "build/ludlow_dpd_eco1/final.odb"
gds = "build/ludlow_dpd_eco1/final.gds"

[[rebuilt]]
committed = "views/eco1/*.lef"
built = "build/ludlow_dpd_eco1/views/*.lef"

[[rebuilt]]
committed = "views/eco1/*.lib"
built = "build/ludlow_dpd_eco1/views/*.lib"

# Release 1.3's final database is the start. The change uses spare cells and new wires on M2 to M5 only, so the cells,
# their places and fill, the ports, pins and outline, and every shape on M6 to M9 and on the vias from V5 up stay.
[frozen]
start = "build/ludlow_dpd/final.odb"
keep = ["base_layers", "ports", "pins", "outline"]
layers = ["M6", "M7", "M8", "M9", "V5", "V6", "V7", "V8"]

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
reason = "scan flops replace the plain ones after synthesis, and the chains are stitched by placement; the change's two flops join the chains in metal"

[power]
workload = "test=workload"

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

# The change's own targets: no cell is added, removed, moved or resized, and the rerouted nets are at most the plan's
# 84 (eco/eco1/eco.tcl). The four spare flip-flops that take the RTL's register names count once as removed under
# their spare names and once as added under their register names; base_layers holds every cell's master and place.
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 4

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 84

# own checks at this level, on its own build
[[fault]]
name = "cut_scan_chain"
build = "env DATABASE=build/ludlow_dpd_eco1/final.odb OUTPUT=build/ludlow_dpd_eco1/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/scan_cut.tcl"
command = "make -o final -o metal scan-shift THREADS=1 BUILD=build/ludlow_dpd_eco1 FINAL_FROM=metal"
says = "scan shift FAILED on build/ludlow_dpd_eco1/final.odb: 1 of 8 chains do not flush"
needs = ["build/ludlow_dpd_eco1/final.odb"]

[[fault]]
name = "lost_reset"
build = "tclsh tests/cases/lost_reset.tcl build/ludlow_dpd_eco1/synth.v build/ludlow_dpd_eco1/synth.v"
command = "make -o synth -o final -o metal reset-x THREADS=1 BUILD=build/ludlow_dpd_eco1 FINAL_FROM=metal"
says = "reset x FAILED on build/ludlow_dpd_eco1/synth.v: an unknown control output"
needs = ["build/ludlow_dpd_eco1/synth.v", "build/ludlow_dpd_eco1/final.odb"]

[[fault]]
name = "moved_slice_register"
build = "env DATABASE=build/ludlow_dpd_eco1/final.odb OUTPUT=build/ludlow_dpd_eco1/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/moved_register.tcl"
command = "make -o final -o metal slices-final THREADS=1 BUILD=build/ludlow_dpd_eco1 FINAL_FROM=metal"
says = "slices-final: registers over the bound"
needs = ["build/ludlow_dpd_eco1/final.odb"]

[[fault]]
name = "late_sram_clock"
build = "env DATABASE=build/ludlow_dpd_eco1/final.odb OUTPUT=build/ludlow_dpd_eco1/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/late_sram_clock.tcl"
command = "make -o final -o metal clocks THREADS=1 BUILD=build/ludlow_dpd_eco1 FINAL_FROM=metal"
says = "clocks FAILED: u_memories.u_capture.u_ram leads the core_clk mean by"
needs = ["build/ludlow_dpd_eco1/final.odb", "build/ludlow_dpd_eco1/final.spef"]

[[fault]]
name = "cut_axi_clock"
build = "env DATABASE=build/ludlow_dpd_eco1/final.odb OUTPUT=build/ludlow_dpd_eco1/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/cut_axi_clock.tcl"
command = "env BUILD_DIR=build/ludlow_dpd_eco1 CORNER=TC MODE=func DATABASE=build/ludlow_dpd_eco1/final.odb SPEF=build/ludlow_dpd_eco1/final.spef openroad -no_init -no_splash -threads 1 -exit flow/checks/crossings.tcl"
says = "crossings FAILED: no setup path from core_clk to axi_clk in mode func at TC"
needs = ["build/ludlow_dpd_eco1/final.odb", "build/ludlow_dpd_eco1/final.spef"]

[[fault]]
name = "untied_spare"
build = "env DATABASE=build/ludlow_dpd_eco1/final.odb OUTPUT=build/ludlow_dpd_eco1/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/untied_spare.tcl"
command = "make -o final -o metal spares THREADS=1 BUILD=build/ludlow_dpd_eco1 FINAL_FROM=metal"
says = "spares FAILED: spare_g0000_nand2x1_0/A: not on a spare tie cell (net scan_en)"
needs = ["build/ludlow_dpd_eco1/final.odb"]

[[fault]]
name = "slvt_share"
build = "env DATABASE=build/ludlow_dpd_eco1/final.odb OUTPUT=build/ludlow_dpd_eco1/final.odb openroad -no_init -no_splash -threads 1 -exit tests/cases/slvt_swap.tcl"
command = "make -o final -o metal slvt-final THREADS=1 BUILD=build/ludlow_dpd_eco1 FINAL_FROM=metal"
says = "slvt check FAILED on build/ludlow_dpd_eco1/final.odb"
needs = ["build/ludlow_dpd_eco1/final.odb"]

[[fault]]
name = "changed_view_arc"
build = "tclsh tests/cases/changed_arc.tcl build/ludlow_dpd_eco1/views/ludlow_dpd_TT.lib build/ludlow_dpd_eco1/views/ludlow_dpd_TT.lib"
command = "make -o views -o final -o metal views-check THREADS=1 BUILD=build/ludlow_dpd_eco1 FINAL_FROM=metal"
says = "setup tx_valid: flat"
needs = ["build/ludlow_dpd_eco1/final.odb", "build/ludlow_dpd_eco1/final.spef", "build/ludlow_dpd_eco1/views/ludlow_dpd.v"]
