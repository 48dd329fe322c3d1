# Ludlow-DPD

Ludlow-DPD is the dual-input Doherty digital predistorter of one transmit chain. It
takes the transmit stream from crest-factor reduction, splits it into a carrier drive
and a peaking drive, predistorts both with a memory polynomial indexed by the signal
envelope, and adapts the coefficients by LMS from the combined feedback of the
observation receiver. The block is hardened as one flat ASAP7 macro, `ludlow_dpd`, at
1228.8 MHz with six SRAM macros, and the transmitter chip places eight copies.

The RTL was frozen at commit 3f5abc0 (*Ludlow-DPD specification*, section RTL freeze)
with a core of 232.200 x 116.100 um. One change followed, for review rows I1 and I2.
The second flop of the core reset tree runs on `axi_clk`, and READY also reads the AXI
reset port and the first flop of each reset tree (47,389 synthesized cells). The design
is described in the *Ludlow-DPD specification*, its ports and registers in *Ludlow-DPD
interface*, the chip team's view in *Ludlow-DPD integration notes*, the protocol checks
in *Ludlow-DPD protocol models* and the review findings in *Ludlow-DPD design review*,
all under `doc/`. The runs are recorded in `runs/`.

![Routed layout of r30, release 1.4](runs/r30_eco1_final.png)

## Targets and results

The figures below are those of release 1.4, the level `ludlow_dpd_eco1` that the chip
takes. They come from run r30: a `make signoff` in a clean checkout, which was advanced
from commit ec509cf to 052a6d5 while it ran and held the sign-off record and views of
commit f395f47, ended with SIGNOFF PASS at both levels, and the `--release` runs of
`signoff` on the same build followed ([r29 to r30](runs/r29_r30_eco1.rst)). Where
release 1.3 (run r28) differs, its figure follows in brackets. Run r31, a `make signoff`
of the landed head faaea01 from one clean checkout, rebuilt both levels byte for byte
and gave every figure again; its sign-off failed only the lock check, since the lock
had since gained the speed grade's limits ([r31 to r38](runs/r31_r38_fast.rst)).

The last column is the speed grade fast, the level `ludlow_dpd_fast` at 1351.68 MHz
(`axi_clk` at 675.84 MHz), from run r37 in the working copy. It is not yet the build
of a clean checkout, so release 1.5 is not made. Its specification differs from the
first column's in the periods (739.8 and 1479.6 ps), the port registers (within 16.4,
13.4 and 11.9 ps of the mean at SS, TT and FF) and the power goal (28.67 mW), *Ludlow-DPD
specification*, section Speed grade fast.

| Target | Specification | r30, `ludlow_dpd_eco1` | r37, `ludlow_dpd_fast` at 1351.68 MHz |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack >= 0, design margin 10 ps | +10.4 ps (+12.4 ps) | +15.8 ps at 739.8 ps |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0, design margin 6 ps at SS and FF | +17.4 ps SS, +11.5 ps TT, +7.3 ps FF, the same in func and scan shift, with the pin skew in | +13.0 ps SS, +11.7 ps TT, +6.1 ps FF, the same in func and scan shift, with the pin skew in |
| Skew between the two clock pins | `axi_clk` up to 20 ps earlier or later than `core_clk`, every corner, both modes | timed as inter-clock uncertainty; crossing paths: hold +7.9 ps or more (FF) (+8.0 ps), setup +67.0 ps or more (SS, an SRAM path, estimate) (+68.4 ps) | timed as inter-clock uncertainty; crossing paths: hold +8.3 ps or more (FF), setup +39.4 ps or more (SS) |
| Port budgets (tx 285 ps, fb 410 ps, drives 325 ps, AXI 900 ps) | met, port registers within 40.7 ps of the core_clk mean | met; port registers within 13.5 ps (core_clk) and 13.6 ps (axi_clk) of their means (sign-off, SS) (13.7 ps for axi_clk) | met, at the same picoseconds; port registers within 11.8 ps of the core_clk mean (sign-off), 10.7 / 8.9 / 9.6 ps at WC / TC / BC against 16.4 / 13.4 / 11.9 ps |
| Latency, both outputs | <= 17 cycles, equal | 12 and 12 | 12 and 12 (8.88 ns) |
| Forward throughput | 1 sample per cycle | 1.0 | 1.0 |
| Engine cycles per captured sample | <= 2M+3 = 7 | 7.0 | 7.0 |
| Memory depth M | 2 or 3, nearest 50,000 placed cells | M = 2, 53,368 cells with the spares, none added | M = 2, 56,577 cells with the spares |
| SLVT share | <= 25% of cells | 1.93% (1,028 cells) | 7.60% (4,300 cells) |
| Starting utilization | 54% on a 2:1 outline | 54.19% (53.8% of cells and macros before the taps) | 53.8% of cells and macros, in release 1.4's floorplan and macro places |
| Die area | <= 29,002 um² (240.840 x 120.420 um) | 29,001.95 um² | 29,001.95 um², every pin and supply shape as in release 1.4 (`make fast-dropin`) |
| Routing layers | signal M1 to M7, power M8 and M9 | signal on M2 to M7, grid on M1, M2, M8, M9 | signal on M2 to M7, grid on M1, M2, M8, M9 |
| Static IR drop | <= 3% per rail | 0.58% VDD, 0.56% VSS (estimate) | 0.69% VDD, 0.68% VSS (estimate) |
| Slice registers | <= 2 um from site after routing | 1.377 um | 1.782 um, the two `clip_result` registers among the 3,276 |
| Clock-pin slew at TT | <= 60 ps | 43.2 ps at the peaking branch's `clip_result` behind its spare buffer (37.9 ps) | 36.5 ps |
| axi_clk to core_clk mean | within 30 ps at every corner | +11.5 / +2.9 / -2.9 ps (WC / TC / BC) | +6.2 / -3.8 / -9.9 ps |
| SRAM clock lead at the fast corner | >= 40 ps ahead of the core_clk mean | 55.8 to 62.8 ps (estimate) | 52.0 to 58.6 ps (estimate) |
| Standard-cell power on the workload at TT (release 1.2 goal) | at most 26.07 mW, 90% of release 1.1's 28.974 mW | 24.628 mW, 62.558 mW with the SRAMs (24.602 and 62.532 mW, estimate) | 28.459 mW against the grade's 28.67 mW, 68.376 mW with the SRAMs (estimate) |
| Spare cells (release 1.3) | every standard cell within 20 um of a cluster, 1% to 3% of the placed cells | 76 clusters; 1,270 spares left (2.38% of the cells) and 281 ties after the change used 36; farthest cell 18.10 um from a cluster | 76 clusters; farthest cell 18.10 um from a cluster; rules met |
| Metal-only change eco1 (release 1.4) | no cell added, removed, moved or resized; base layers, ports, pins, outline, M6 to M9 and the vias from V5 up unchanged; rerouted nets at most the plan's 84 | [frozen] passes: 0 moved, 0 resized, 4 renamed flops counted once as removed and added; 84 nets rerouted, on M2 to M5 | not applicable: the clip flags are RTL |
| DRC, LVS, router | no marker beyond a stock block's | 0 | deck 0; LVS and routing: one short where the global-route repair upsized a slice register over a spare (not fixed); router's check: two markers at an SRAM read pin |
| Scan shift, eight chains | every chain flushes | 795, 794, 793 x 5 and 105 flops (793 x 6, 792, 105) | 794 x 3, 793 x 4 and 105 |
| Four-state reset simulation | no unknown control output | passes on the synthesized and the final netlist | passes on the synthesized and the final netlist |
| Liberty views against the flat timing | within 10 ps at SS, TT and FF | within 0.05 ps at every corner | within 0.05 ps at every corner |
| Equivalence with the patched synthesis | proved | `equiv` and `rtl` pass | `equiv` and `rtl` pass |

The block is flat, so `signoff` times it as one netlist and its timing is already the
flat timing of the block.

## Releases

Releases 1.0 to 1.3 are each the build of a clean-checkout `make signoff` that ended
with SIGNOFF PASS and every own script passing, and `signoff run
signoff/ludlow_dpd.toml --release` on the same build ended with SIGNOFF PASS (31 passed,
frozen, antenna and levels not applicable). Release 1.4 is the level `ludlow_dpd_eco1`
on release 1.3's unchanged database; its run r30 signed off both levels. The run record of each holds its figures,
what changed and what it left open.

| Release | Level | Commit | Run | Change |
|---|---|---|---|---|
| 1.0 | `ludlow_dpd` | 79750e4 | [r20](runs/r18_r20_end_straps.rst) | the first release, with clock gates that drive their registers straight, a second global-route repair, a two-round ECO and M9 end straps at the channel ends |
| 1.1 | `ludlow_dpd` | 564bc10 | [r23](runs/r21_r23_pin_skew.rst) | a skew of up to 20 ps between the two clock pins in both modes, with hold buffers on the crossing paths and a symmetric abstract |
| 1.2 | `ludlow_dpd` | b38cbb4 | [r25](runs/r24_r25_power.rst) | clock power, with the standard cells from 28.974 to 24.503 mW on the workload, and an ECO that routes at its first attempt |
| 1.3 | `ludlow_dpd` | fa6bdc9 | [r28](runs/r26_r28_spares.rst) | 76 clusters of spare cells for metal-only changes, and ECO buffers on the loads that slew repair leaves over the limit |
| 1.4 | `ludlow_dpd_eco1` | f395f47 | [r30](runs/r29_r30_eco1.rst), rebuilt byte for byte by [r31](runs/r31_r38_fast.rst) from faaea01 | first metal-only change on release 1.3: STATUS bits CARRIER_CLIP and PEAKING_CLIP (sticky, cleared by a STATUS read), made from spare cells and new metal on M2 to M5 |

## Open items

- Release 1.5, the speed grade fast, is not made. The grade has been built and signed
  off only in the working copy (run r37). A clean-checkout `make signoff` of the
  landed commit that builds all three levels, `--release` at all three and the records
  renewed with `--record` remain to be run; r35 rebuilt the two released levels from a
  clean checkout of commit 8576a5c, byte for byte r31's, before the grade's last two
  settings and its ECO margin were added.
- The grade's sign-off in r37 failed on one overlap: the global-route stage's repair
  upsized a slice register to `SDFHx4` at its site over a locked spare, and the flow's
  legalization holds both (placement, LVS and routing each report it). The shared
  legalization must let one of them give way; that change rebuilds every stage from the
  tree and was not made in this run. It also failed on the router's own check: two markers
  on M4 at the read pin `shape_rdata[13]` of the shaping SRAM, a spacing to the macro's
  `VSS` and a short with the macro, which the deck and LVS cannot see, since the SRAMs
  are black boxes of their LEF pins there. Their cause is not found, and the fault
  `near_wires` cannot be judged while the clean database fails. The level has no
  `--record` row yet. The grade's ECO margin of 16 ps is set in the Makefile's
  `FAST_MAKE` and not in `flow/grade_fast.tcl`, whose every change rebuilds all stages.
- Review rows I1 and I2 (the reset windows at the slave) remain listed misses against
  the requirement that no port accepts a transfer while the logic behind it is in reset.
- Mutant 96 (the engine's `delta_issue` stuck at 1) survives, because it changes only
  the multipliers' power. Mutant 14 (bit 19 of `kept` stuck at 0 in the carrier's
  imaginary tap sum) cannot be caught at M = 2, because no input reaches it. The
  mutants stay at their bars.
- Power (62.5 mW on the workload), the static drop, the SRAM clock lead and every path
  through an SRAM rest on the typical-only SRAM views and are estimates.
- Release 1.4 places the two `clip_result` registers of the forward path, which the
  metal-only change adds at stage 11, in spare clusters off their stage's slice column
  (about 4.8 um west of the carrier's column, and 45 um south of the end of the peaking
  one), since no cell may move. The rule that every forward-path register stands in a
  column is missed for these two at the level `ludlow_dpd_eco1` (review row E1); the
  slice report covers the 3,274 scripted registers, which stay within 2 um. The grade
  `ludlow_dpd_fast`, built from synthesis, places them in their column, and its slice
  report holds them among its 3,276 scripted registers.
- The latest `core_clk` insertion in the release 1.4 views is that of the two
  late-clocked `clip_result` registers (366.4 ps at SS against 323.8 ps in release 1.3);
  the mean that the port budgets count from is unchanged.
- A second metal-only change finds fewer spares near the register file and the carrier
  branch: the fewest spares within 20 um of one standard cell fell from 11 gates and 2
  flip-flops to 8 and 1.
- Power recovery on the logic and register clocking in the RTL were not tried. The
  registers (6.6 mW) and the forward path's logic carry most of the standard-cell power.
- The views carry no arc between the two clock pins, so the chip checks the skew between
  them itself, from its own clock arrivals at each copy's pins.
- No mirrored copy of the block has been placed, routed or checked, and the chip's flat
  timing of eight copies has not been run.
- Hold at FF has the least margin. It was +6.9 ps in release 1.1, 0.9 ps above the
  design margin (`u_forward.g_stage[2]` to `g_stage[3]`, not a crossing path), and is
  +7.3 ps in release 1.3. The worst data slew of release 1.1 was 303.4 ps at SS against
  the 320 ps limit.
- The slowest clock edges are at gated registers (43.4 ps at TT against the 60 ps limit
  in release 1.0, 26.0 ps in r10), because each gate drives up to 16 registers straight.
  The `core_clk` spread grew from 42.5 to 49.7 ps at WC with release 1.2's coarser delay
  step, inside every rule.

## Tools

The project needs the machine's `signoff` command (the sign-off checker, read
`signoff help`), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model` only, Debian's rumur.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: synthesis, floorplan, placement, the own floorplan, SLVT and utilization checks, `signoff --early` on the placed database, `signoff run --only lock,design,bench,coverage,mutants`, then the lock, design and bench of the levels `ludlow_dpd_eco1` and `ludlow_dpd_fast` on their patched copies |
| `make report image` | the flow through repair, with the timing summary and a picture |
| `make cells` | synthesis at M = 2 and M = 3 |
| `make model` | the Murphi models (outside CI) |
| `make views` | the hand-off views in `build/ludlow_dpd/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes |
| `make views-check` | each Liberty view against the flat timing of the final database at its corner |
| `make crossings` | the paths between the two clocks, per direction and check, in both modes at WC, TC and BC |
| `make spares` | the spare cells of the final database: by type and cluster, the farthest cell, ties, open outputs, scan chains and reach (`build/ludlow_dpd/final_spares.txt`) |
| `make views-commit` | copies the LEF and Liberty views into `views/` |
| `make eco1` | the level `ludlow_dpd_eco1`: the metal-only change on release 1.3's final database, its GDS, views and pictures in `build/ludlow_dpd_eco1/` |
| `make eco1-checks` | the own scripts at the level `ludlow_dpd_eco1` |
| `make eco1-views-commit` | copies the level's LEF and Liberty views into `views/eco1/` |
| `make fast` | the level `ludlow_dpd_fast` (the speed grade at 1351.68 MHz): every stage from synthesis to GDS and views in `build/ludlow_dpd_fast/`, at six threads |
| `make fast-place`, `make fast-global-route` | the grade through placement with its timing summary and path classes, or through the tree and global route |
| `make fast-checks` | the own scripts at the level `ludlow_dpd_fast`, with the router's check and the comparison of its abstract with release 1.4's (`make fast-dropin`) |
| `make fast-views-commit` | copies the grade's LEF and Liberty views into `views/fast/` |
| `make paths` | the worst setup path of each class (forward stage, SRAM, engine, register file, crossings, ports) on the scan database, or on the stage that `PATHS_STAGE` names |
| `make router-drc` | the router's own check over the final database, with the tiles as stored and moved by half a tile; fails on any marker but the tile-edge markers of the allowed types |
| `make signoff` | for the three levels, `ludlow_dpd`, `ludlow_dpd_eco1` and `ludlow_dpd_fast` (the last beside the first two, its output in `build/ludlow_dpd_fast.signoff.log`): every stage to GDS, the views, the own scripts, and the full `signoff` run; fails if any level fails |

`.ci/run` installs what it needs and runs `make ci`. Build products go to `build/`.
