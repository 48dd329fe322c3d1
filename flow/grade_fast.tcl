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

# Coefficient registers by the multipliers that they feed, not by their SRAM's pins: in r34 a carrier coefficient bit
# crossed 78 um of the channel to its Booth selects, while the SRAM reads kept 327 ps of slack.
set slice_fanout_keyed {*.u_carrier_bank?.u_ram *.u_peaking_bank?.u_ram}

# release 1.4's macro places, so that the abstract's pins and supply straps stay where they are
set macro_places {
  u_shaping 18.320 u_capture 87.090 u_carrier_bank0 103.810 u_carrier_bank1 146.433 u_peaking_bank0 163.153
  u_peaking_bank1 205.800
}
