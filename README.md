# Ludlow-DPD

Ludlow-DPD is the dual-input Doherty digital predistorter of one transmit chain. It
takes the transmit stream from crest-factor reduction, splits it into a carrier drive
and a peaking drive, predistorts both with a memory polynomial indexed by the signal
envelope, and adapts the coefficients by LMS from the combined feedback of the
observation receiver. The block is hardened as one flat ASAP7 macro, `ludlow_dpd`, at
1228.8 MHz with six SRAM macros, and the transmitter chip places eight copies.

The RTL was frozen at commit 3f5abc0 (*Ludlow-DPD specification*, section RTL freeze)
with a core of 232.200 x 116.100 um. Two changes followed. The first, for review rows I1
and I2, moved the second flop of the core reset tree to `axi_clk` and let READY also
read the AXI reset port and the first flop of each reset tree. The second, release
1.5's, carries the clip flags of `STATUS` as RTL, clears BVALID and RVALID from the
first AXI edge of an AXI reset, and turns the engine's assertions off in scan shift
(47,298 synthesized cells). The design is described in the *Ludlow-DPD specification*,
its ports and registers in *Ludlow-DPD interface*, the chip team's view in *Ludlow-DPD
integration notes*, the protocol checks in *Ludlow-DPD protocol models* and the review
findings in *Ludlow-DPD design review*, all under `doc/`. The runs are recorded in
`runs/`.

![Routed layout of r39, release 1.5](runs/r39_final.png)

## Targets and results

The figures below are those of release 1.5, the level `ludlow_dpd` that the chip takes,
from run r40: a `make signoff SIGNOFF_FLAGS=--release` in a clean checkout of commit
b018f16, which ended with SIGNOFF PASS at the release bars ([r39 to r40](runs/r39_r40_release15.rst)).
Its databases are byte for byte those of run r39, the working-copy build whose
`signoff run --record` wrote the sign-off record. Where release 1.4 (run r30, level
`ludlow_dpd_eco1`) differs, its figure follows in brackets.

The last column is the speed grade fast, the level `ludlow_dpd_fast` at 1351.68 MHz
(`axi_clk` at 675.84 MHz), built in the same runs. In r40 it also ended with SIGNOFF
PASS at the release bars, with every own script passing, but it is not released. Its
specification differs from the first column's in the periods (739.8 and 1479.6 ps), the
port registers (within 16.4, 13.4 and 11.9 ps of the mean at SS, TT and FF) and the
power goal (28.67 mW), *Ludlow-DPD specification*, section Speed grade fast.

| Target | Specification | r40, `ludlow_dpd` (release 1.5) | r40, `ludlow_dpd_fast` at 1351.68 MHz |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack >= 0, design margin 10 ps | +11.4 ps (+10.4 ps) | +15.2 ps at 739.8 ps |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0, design margin 6 ps at SS and FF | +16.3 ps SS, +11.8 ps TT, +7.7 ps FF, the same in func and scan shift, with the pin skew in (+17.4, +11.5, +7.3 ps) | +18.3 ps SS, +11.5 ps TT, +7.5 ps FF, the same in func and scan shift |
| Skew between the two clock pins | `axi_clk` up to 20 ps earlier or later than `core_clk`, every corner, both modes | timed as inter-clock uncertainty; crossing paths: hold +8.7 ps or more (FF) (+7.9 ps), setup +133.9 ps or more (SS) (+67.0 ps, an SRAM path, estimate) | timed as inter-clock uncertainty; crossing paths: hold +10.5 ps or more (FF), setup +78.8 ps or more (SS) |
| Port budgets (tx 285 ps, fb 410 ps, drives 325 ps, AXI 900 ps) | met, port registers within 40.7 ps of the core_clk mean | met; functional port registers within 9.3 / 5.2 / 3.5 ps of the `core_clk` mean at WC / TC / BC against 20.1 / 17.1 / 15.6 ps, and `axi_clk` within 10.7 ps (`make clocks`); sign-off, which counts the chain-end flops behind `scan_out` too, reads 25.5 ps at SS against 40.7 ps (13.5 ps) | met, at the same picoseconds; functional port registers within 10.3 / 7.4 / 5.6 ps at WC / TC / BC against 16.4 / 13.4 / 11.9 ps; sign-off 13.1 ps |
| Latency, both outputs | <= 17 cycles, equal | 12 and 12 | 12 and 12 (8.88 ns) |
| Forward throughput | 1 sample per cycle | 1.0 | 1.0 |
| Engine cycles per captured sample | <= 2M+3 = 7 | 7.0 | 7.0 |
| Memory depth M | 2 or 3, nearest 50,000 placed cells | M = 2, 52,793 cells with the spares (53,368) | M = 2, 56,880 cells with the spares |
| SLVT share | <= 25% of cells | 1.64% (865 cells) (1.93%) | 7.01% (3,990 cells) |
| Starting utilization | 54% on a 2:1 outline | 54.19% (53.8% of cells and macros before the taps) | 53.8% of cells and macros |
| Die area | <= 29,002 um² (240.840 x 120.420 um) | 29,001.95 um²; the abstract's size, symmetry and 261 pins equal release 1.4's (`make dropin`) | 29,001.95 um², the same abstract (`make fast-dropin`) |
| Routing layers | signal M1 to M7, power M8 and M9 | signal on M2 to M7, grid on M1, M2, M8, M9 | signal on M2 to M7, grid on M1, M2, M8, M9 |
| Static IR drop | <= 3% per rail | 0.58% VDD, 0.60% VSS (estimate) | 0.75% (estimate) |
| Slice registers | <= 2 um from site after routing | 1.350 um over 3,276 registers, the two `clip_result` registers at their sites (1.377 um over 3,274) | 1.377 um over 3,276 registers |
| Clock-pin slew at TT | <= 60 ps | 37.4 ps (43.2 ps) | 59.7 ps, at `u_registers.sync_data_index[0]` |
| axi_clk to core_clk mean | within 30 ps at every corner | -0.9 / -5.9 / -9.5 ps (WC / TC / BC) | +20.4 / +9.1 / +1.9 ps |
| SRAM clock lead at the fast corner | >= 40 ps ahead of the core_clk mean | 56.8 to 65.4 ps (estimate) | 48.0 to 63.4 ps (estimate) |
| Standard-cell power on the workload at TT (release 1.2 goal) | at most 26.07 mW, 90% of release 1.1's 28.974 mW | 24.237 mW, 62.155 mW with the SRAMs (24.628 and 62.558 mW, estimate) | 28.570 mW against the grade's 28.67 mW, 68.509 mW with the SRAMs (estimate) |
| Spare cells (release 1.3) | every standard cell within 20 um of a cluster, 1% to 3% of the placed cells | 76 clusters, 1,288 spares (2.44% of the cells) and 278 ties; farthest cell 18.10 um from a cluster | 76 clusters; farthest cell 18.10 um from a cluster; rules met |
| DRC, LVS, router | no marker beyond a stock block's | 0; the router's own check passes (225 and 571 tile-edge markers of the allowed types) | 0; the router's own check passes (221 and 726 tile-edge markers) |
| Scan shift, eight chains | every chain flushes | 794 x 3, 793 x 4 and 105 flops (795, 794, 793 x 5, 105) | 794 x 3, 793 x 4 and 105 flops |
| Four-state reset simulation | no unknown control output | passes on the synthesized and the final netlist | passes |
| Liberty views against the flat timing | within 10 ps at SS, TT and FF | within 0.05 ps at every corner | within 0.05 ps at every corner |
| Equivalence with the synthesis | proved | `equiv` and `rtl` pass | `equiv` and `rtl` pass |

The block is flat, so `signoff` times it as one netlist and its timing is already the
flat timing of the block.

## Releases

Releases 1.0 to 1.3 and 1.5 are each the build of a clean-checkout `make signoff` that
ended with SIGNOFF PASS and every own script passing, with `signoff run --release` on
the same build (in the same run for 1.5). Release 1.4 is the level `ludlow_dpd_eco1` on
release 1.3's unchanged database; its run r30 signed off both levels. The metal-only
change that made it (`eco/eco1/`, with its sign-off configuration) is no longer built:
`make eco1` and a `make signoff` that rebuilds releases 1.3 and 1.4 run at commit
6afb5ee. The run record of each release holds its figures, what changed and what it
left open.

| Release | Level | Commit | Run | Change |
|---|---|---|---|---|
| 1.0 | `ludlow_dpd` | 79750e4 | [r20](runs/r18_r20_end_straps.rst) | the first release, with clock gates that drive their registers straight, a second global-route repair, a two-round ECO and M9 end straps at the channel ends |
| 1.1 | `ludlow_dpd` | 564bc10 | [r23](runs/r21_r23_pin_skew.rst) | a skew of up to 20 ps between the two clock pins in both modes, with hold buffers on the crossing paths and a symmetric abstract |
| 1.2 | `ludlow_dpd` | b38cbb4 | [r25](runs/r24_r25_power.rst) | clock power, with the standard cells from 28.974 to 24.503 mW on the workload, and an ECO that routes at its first attempt |
| 1.3 | `ludlow_dpd` | fa6bdc9 | [r28](runs/r26_r28_spares.rst) | 76 clusters of spare cells for metal-only changes, and ECO buffers on the loads that slew repair leaves over the limit |
| 1.4 | `ludlow_dpd_eco1` | f395f47 | [r30](runs/r29_r30_eco1.rst), rebuilt byte for byte by [r31](runs/r31_r38_fast.rst) from faaea01 | first metal-only change on release 1.3: STATUS bits CARRIER_CLIP and PEAKING_CLIP (sticky, cleared by a STATUS read), made from spare cells and new metal on M2 to M5 |
| 1.5 | `ludlow_dpd` | b018f16 | [r40](runs/r39_r40_release15.rst) | a new layout from synthesis with release 1.4's function, outline, pins and macro places: the two `clip_result` registers in their slice columns, BVALID and RVALID low from the first AXI edge of an AXI reset, and the engine's assertions off in scan shift |

## Open items

- The speed grade `ludlow_dpd_fast` is signed off in r40 but not released. Its
  clock-pin slew at TT is 59.7 ps against the 60 ps limit, at
  `u_registers.sync_data_index[0]` (36.5 ps in r37), and its hold at FF is +7.5 ps,
  1.5 ps over the design margin.
- The engine's assertions are off only in reset and in scan shift. Leaving scan shift
  with `scan_en` and both resets falling together starts the functional clocks from
  shifted data for the two AXI cycles that the core reset needs to reach the engine,
  and in a bench trial at M = 3 `write_address_of_read` fired there. The bench leaves
  scan shift with both resets already low for the last four test clocks, as a test
  controller that returns the block to its function should. The gate-level bench runs
  hold `scan_en` at 0, so the shift itself is simulated in RTL only.
- Mutant 96 (the engine's `delta_issue` stuck at 1) survives, because it changes only
  the multipliers' power. Mutant 14 (bit 19 of `kept` stuck at 0 in the carrier's
  imaginary tap sum) cannot be caught at M = 2, because no input reaches it. The
  mutants stay at their bars (96.7%).
- Power, the static drop, the SRAM clock lead and every path through an SRAM rest on
  the typical-only SRAM views and are estimates.
- Release 1.5 is placed anew, so it changes the chip's masks on every layer, and its
  spares stand where its own placement put them. Release 1.4's spare mapping does not
  apply to it.
- Power recovery on the logic and register clocking in the RTL were not tried. The
  registers (6.6 mW) and the forward path's logic carry most of the standard-cell power.
- The views carry no arc between the two clock pins, so the chip checks the skew between
  them itself, from its own clock arrivals at each copy's pins.
- No mirrored copy of the block has been placed, routed or checked, and the chip's flat
  timing of eight copies has not been run.
- Hold at FF has the least margin: +7.7 ps in release 1.5, 1.7 ps above the design
  margin. The slowest clock edges are at gated registers, because each gate drives up
  to 16 registers straight.

## Tools

The project needs the machine's `signoff` command (the sign-off checker, read
`signoff help`), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model` only, Debian's rumur.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: synthesis, floorplan, placement, the own floorplan, SLVT and utilization checks, `signoff --early` on the placed database, `signoff run --only lock,design,bench,coverage,mutants`, then the lock, design and bench of the level `ludlow_dpd_fast` on its patched copies |
| `make bench-src` | copies of `rtl/` and `tb/` with the bench's patches (`tests/bench/`) in `build/ludlow_dpd/src/`, from which `design.json` takes the bench |
| `make report image` | the flow through repair, with the timing summary and a picture |
| `make cells` | synthesis at M = 2 and M = 3 |
| `make model` | the Murphi models (outside CI) |
| `make views` | the hand-off views in `build/ludlow_dpd/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes |
| `make views-check` | each Liberty view against the flat timing of the final database at its corner |
| `make dropin` | the abstract against release 1.4's (`views/eco1/`): the same size, symmetry and pins |
| `make crossings` | the paths between the two clocks, per direction and check, in both modes at WC, TC and BC |
| `make spares` | the spare cells of the final database: by type and cluster, the farthest cell, ties, open outputs, scan chains and reach (`build/ludlow_dpd/final_spares.txt`) |
| `make views-commit` | copies the LEF and Liberty views into `views/` |
| `make fast` | the level `ludlow_dpd_fast` (the speed grade at 1351.68 MHz): every stage from synthesis to GDS and views in `build/ludlow_dpd_fast/`, at six threads |
| `make fast-place`, `make fast-global-route` | the grade through placement with its timing summary and path classes, or through the tree and global route |
| `make fast-checks` | the own scripts at the level `ludlow_dpd_fast`, with the router's check and the comparison of its abstract with release 1.4's (`make fast-dropin`) |
| `make fast-views-commit` | copies the grade's LEF and Liberty views into `views/fast/` |
| `make paths` | the worst setup path of each class (forward stage, SRAM, engine, register file, crossings, ports) on the scan database, or on the stage that `PATHS_STAGE` names |
| `make router-drc` | the router's own check over the final database, with the tiles as stored and moved by half a tile; fails on any marker but the tile-edge markers of the allowed types |
| `make signoff` | for the levels `ludlow_dpd` and `ludlow_dpd_fast` (the second beside the first, its output in `build/ludlow_dpd_fast.signoff.log`): every stage to GDS, the views, the own scripts (with the router's check and the drop-in comparison), and the full `signoff` run; `SIGNOFF_FLAGS=--release` applies the release bars; fails if any level fails |

`.ci/run` installs what it needs and runs `make ci`. Build products go to `build/`.
