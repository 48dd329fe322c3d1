# Speed grade fast (Ludlow-DPD specification, section Speed grade fast): core_clk at 1351.68 MHz (739.8 ps) and axi_clk
# at half that, in the release's outline, pins and floorplan. Sourced by flow/settings.tcl when GRADE is fast; every
# setting not named here is the release's.
set clock_period_ps 739.8
set sdc_dir constraints/fast
# The grade builds beside the release's levels at a thread count of its own, pinned so that its runs repeat.
set threads 6
# port registers within 5% of the period of their clock's mean (flow/cts.tcl)
set grade_backend {port_register_window_ps 37.0}

# SLVT from the first timing repair on, within the specification's share
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
