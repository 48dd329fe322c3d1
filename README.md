# Ludlow-DPD

Ludlow-DPD is the dual-input Doherty digital predistorter of one transmit chain. It
takes the transmit stream from crest-factor reduction, splits it into a carrier drive
and a peaking drive, predistorts both with a memory polynomial indexed by the signal
envelope, and adapts the coefficients by LMS from the combined feedback of the
observation receiver. The block is hardened as one flat ASAP7 macro, `ludlow_dpd`, at
1228.8 MHz with six SRAM macros, and the transmitter chip places eight copies.

![Routed layout of r28](runs/r28_final.png)

The design is described in the *Ludlow-DPD specification*, its ports and registers in
*Ludlow-DPD interface*, the chip team's view in *Ludlow-DPD integration notes*, the
protocol checks in *Ludlow-DPD protocol models* and the review findings in
*Ludlow-DPD design review*, all under `doc/`. The runs are recorded in `runs/`.

## Targets and results

Every figure is from run r28, a clean-checkout `make signoff` of commit fa6bdc9 (release
1.3), which ended with SIGNOFF PASS, and from the `--release` run of `signoff` on the same
build (`runs/r26_r28_spares.rst`). Release 1.2's figures are in `runs/r24_r25_power.rst`,
release 1.1's in `runs/r21_r23_pin_skew.rst` and release 1.0's in
`runs/r18_r20_end_straps.rst`.

| Target | Specification | r28 |
|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack >= 0, design margin 10 ps | +12.4 ps |
| Hold at SS, TT and FF, 8 ps uncertainty | slack >= 0, design margin 6 ps at SS and FF | +17.4 ps SS, +11.5 ps TT, +7.3 ps FF, the same in func and scan shift, with the pin skew in |
| Skew between the two clock pins | `axi_clk` up to 20 ps earlier or later than `core_clk`, every corner, both modes | timed as inter-clock uncertainty; crossing paths: hold +8.0 ps or more (FF), setup +68.4 ps or more (SS, an SRAM path, estimate) |
| Port budgets (tx 285 ps, fb 410 ps, drives 325 ps, AXI 900 ps) | met, port registers within 40.7 ps of the core_clk mean | met; port registers within 13.5 ps (core_clk) and 13.7 ps (axi_clk) of their means (sign-off, SS) |
| Latency, both outputs | <= 17 cycles, equal | 12 and 12 |
| Forward throughput | 1 sample per cycle | 1.0 |
| Engine cycles per captured sample | <= 2M+3 = 7 | 7.0 |
| Memory depth M | 2 or 3, nearest 50,000 placed cells | M = 2, 53,368 cells with the spares |
| SLVT share | <= 25% of cells | 1.93% (1,028 cells) |
| Starting utilization | 54% on a 2:1 outline | 54.19% (53.8% of cells and macros before the taps) |
| Die area | <= 29,002 um² (240.840 x 120.420 um) | 29,001.95 um² |
| Routing layers | signal M1 to M7, power M8 and M9 | signal on M2 to M7, grid on M1, M2, M8, M9 |
| Static IR drop | <= 3% per rail | 0.58% VDD, 0.56% VSS (estimate) |
| Slice registers | <= 2 um from site after routing | 1.377 um |
| Clock-pin slew at TT | <= 60 ps | 37.9 ps |
| axi_clk to core_clk mean | within 30 ps at every corner | +11.5 / +2.9 / -2.9 ps (WC / TC / BC) |
| SRAM clock lead at the fast corner | >= 40 ps ahead of the core_clk mean | 55.8 to 62.8 ps (estimate) |
| Standard-cell power on the workload at TT (release 1.2 goal) | at most 26.07 mW, 90% of release 1.1's 28.974 mW | 24.602 mW, 62.532 mW with the SRAMs (estimate) |
| Spare cells (release 1.3) | every standard cell within 20 um of a cluster, 1% to 3% of the placed cells | 76 clusters, 1,306 spares (2.45% of the cells) and 281 ties; farthest cell 18.10 um from a cluster; inputs tied, outputs open, none in a scan chain |
| DRC, LVS, router | no marker beyond a stock block's | 0 |
| Scan shift, eight chains | every chain flushes | 793 x 6, 792 and 105 flops |
| Four-state reset simulation | no unknown control output | passes on the synthesized and the final netlist |
| Liberty views against the flat timing | within 10 ps at SS, TT and FF | within 0.05 ps at every corner |

Power (62.5 mW on the workload), the drop and every path through an SRAM rest on the
typical-only SRAM views and are estimates.

The RTL was frozen at commit 3f5abc0 (*Ludlow-DPD specification*, section RTL
freeze) with a core of 232.200 x 116.100 um. One change followed, for review rows I1
and I2: the second flop of the core reset tree runs on `axi_clk`, and READY also reads
the AXI reset port and the first flop of each reset tree (47,389 synthesized cells).
The block is flat, so `signoff` times it as one netlist and its timing is already the
flat timing of the block.

Against r10, the last sign-off before this work, the clock gates now drive their
registers straight, so the `core_clk` mean at WC fell from 384.4 to 300.8 ps, and the
global-route stage and a two-round ECO repair on the routes that follow
(*Ludlow-DPD specification*, sections Clock structure and Routed timing). Against r16,
the grid has an M9 strap 0.5 um inside each row end beside a macro where a net's
nearest strap lay 7.8 to 9.3 um inside, which took the worst drop from 1.61% to 0.75%
(*Ludlow-DPD specification*, section Routing and power). Against r20, the constraints
allow a skew of up to 20 ps between the two clock pins in both modes, and the flow's
hold repairs buffer the crossing paths that it reached (*Ludlow-DPD specification*,
section Clock pins and skew). Against r23, the clock tree puts each delay step that
several subtrees need once ahead of their common driver, delays in `BUFx2_ASAP7_75t_L`
and sizes its buffers to their loads, which took the standard cells from 28.974 to
24.503 mW on the workload (*Ludlow-DPD specification*, section Clock structure).
Against r25, the place stage lays 76 clusters of spare gates and flip-flops over the
standard-cell rows for metal-only changes, and the ECO buffers the loads that its slew
repair leaves over the limit (*Ludlow-DPD specification*, sections Spare cells and
Routed timing).

![Spare clusters of r28 over the macros](runs/r28_spares.png)

## Release 1.3

Release 1.3 is the build of run r28, a clean-checkout `make signoff` of commit fa6bdc9,
which ended with SIGNOFF PASS, every own script and `make spares` passing. On the same
build, `signoff run signoff/ludlow_dpd.toml --release` ended with SIGNOFF PASS (31 passed;
frozen, antenna and levels not applicable). Every stage database of r28, the final DEF
and the netlist are byte for byte those of run r27, whose `--record` run renewed
`runs/signoff.csv`. The commits after fa6bdc9 add the run record, the pictures and the
documents, and change no stage's input. No RTL, testbench or constraint changed against
release 1.2, and release 1.2 stays buildable from commit b38cbb4.

What changed against release 1.2:

- Spare cells: `flow/spares.tcl`, in the place stage after global placement, lays 76
  clusters on a grid of 17.86 by 16.59 um over the standard-cell rows, the channels
  beside the SRAMs, the north strip and the slice columns included, with clusters added
  where a row lies farther than 18 um from the grid's. Each cluster holds 2 `INVx1`,
  2 `NAND2x1`, 2 `NOR2x1`, an `AOI21x1`, an `OAI21x1`, an `XOR2x2`, an `XNOR2x2`, a `BUFx2`
  and 2 `SDFHx1`, all LVT, and the 53 clusters in logic denser than the core's mean one
  more `INVx1`, `NAND2x1`, `NOR2x1`, `AOI21x1`, `OAI21x1` and `SDFHx1`: 1,306 spares
  (179.6 um², 2.45% of the placed cells) and 281 tie cells. The clusters are LOCKED at
  legal sites clear of the taps and slice registers; every input is tied low within the
  tie separation, every output is open, the flops' clock pins are tied too, so they are
  off the clock tree and out of the scan chains, and every spare is dont_touch. Every
  standard cell lies within 18.10 um of a cluster centre, and each control unit has 70
  to 439 spare gates and 13 to 82 spare flops within 20 um. The spares draw 0.002 mW,
  leakage only (*Ludlow-DPD specification*, section Spare cells; review row I9).
- `make spares` (run by `make signoff`) reports the spares by type and cluster, the
  farthest cell, ties, open outputs, scan chains and the reach of each control unit, and
  fails on a broken rule; its fault `untied_spare` joins the sign-off configuration.
- The ECO buffers every load pin that its `repair_design` leaves over the slew limit
  (review row I10): in r26, the first build with the spares, a 50 um net routed with
  33 fF of wire reached 343 ps against 320 ps and sign-off's electrical check failed.
- Against r25: cells 51,670 to 53,368, cell area 7,509 to 7,709 um², hold buffers 1,855
  to 1,917, delay buffers 448 to 494, standard-cell power 24.503 to 24.602 mW, setup
  +12.2 to +12.4 ps, hold at FF +8.0 to +7.3 ps, wire 415,530 to 418,189 um. Every
  release 1.2 figure holds (`runs/r26_r28_spares.rst`).
- The Liberty views are renewed; the LEF is unchanged.

What release 1.3 leaves open:

- No metal-only change has been made with the spares yet: their reach and use rest on
  the counts of `make spares`, and the steps of *Ludlow-DPD specification*, section
  Spare cells, have not been run. A spare flop used by a fix needs a clock connection in
  metal to a leaf net of the clock that it needs.
- Power, the static drop, the SRAM clock lead and every path through an SRAM rest on
  the typical-only SRAM views and are estimates.
- Review rows I1 and I2 (the reset windows at the slave) remain listed misses, and
  mutant 96 survives and mutant 14 cannot be caught at M = 2, as in release 1.2.
- Power recovery on the logic and register clocking in the RTL were not tried.
- The views carry no arc between the two clock pins, so the chip checks the skew between
  them itself. No mirrored copy of the block has been placed, routed or checked, and the
  chip's flat timing of eight copies has not been run.

## Release 1.2

Release 1.2 is the build of run r25, a clean-checkout `make signoff` of commit b38cbb4,
which ended with SIGNOFF PASS, every own script and the power goal passing. On the same
build, `signoff run signoff/ludlow_dpd.toml --release` ended with SIGNOFF PASS (31 passed;
frozen, antenna and levels not applicable). Every stage database of r25, the final DEF and
the netlist are byte for byte those of run r24, whose `--record` run renewed
`runs/signoff.csv`, and the GDS differs from r24's only in its time stamps. The commits
after b38cbb4 add the run record, the pictures and the documents, and change no stage's
input.

What changed against release 1.1:

- Clock power: the tree's balance pass puts the delay steps that all subtrees below a
  net need once ahead of the net's driver, the delay buffer is `BUFx2_ASAP7_75t_L` (21 ps
  a step at SS), and each tree buffer below the taps is the smallest of
  `BUFx4f_ASAP7_75t_L`, `BUFx6f_ASAP7_75t_L` and `BUFx12f_ASAP7_75t_L` that keeps its
  pins' edges under 45 ps at SS. Delay buffers fell from 1,347 to 448 and from 4.46 to
  0.94 mW, tree buffers from 2.64 to 1.72 mW, and the standard cells from 28.974 to
  24.503 mW (-15.4%, estimate), against the goal of at most 26.07 mW that the sign-off
  configuration now carries. Total power on the workload is 62.4 mW (estimate), 499.4 mW
  for eight copies. Hold buffers fell from 2,117 to 1,855 and cells from 52,823 to
  51,670. No RTL and no constraint changed, and every release 1.1 figure holds (review
  row I7, `runs/r24_r25_power.rst`).
- The ECO routes at its first attempt: before each detailed route it routes again every
  kept net whose route ends on a gcell line across one of its pins with the pin's access
  points on the other side, the configuration that stopped release 1.1's first round
  three times on DRT-1231 (review row I8).
- The views: the LEF gives `core_clk` and `axi_clk` `USE CLOCK`, and the Liberty views
  are renewed.
- `make crossings` (run by `make signoff`) reports the paths between the two clocks per
  direction, check, mode and corner, and the integration notes' table comes from it.
- `scripts/power_groups.py` and `scripts/power_estimate.tcl` break sign-off's power down
  by group and estimate a stage's database on an earlier run's workload.

What release 1.2 leaves open:

- Power, the static drop, the SRAM clock lead and every path through an SRAM rest on
  the typical-only SRAM views and are estimates.
- Review rows I1 and I2 (the reset windows at the slave) remain listed misses, and
  mutant 96 survives and mutant 14 cannot be caught at M = 2, as in release 1.1.
- Power recovery on the logic and register clocking in the RTL were not tried. The
  registers (6.6 mW) and the forward path's logic now carry most of the standard-cell
  power.
- The `core_clk` spread grew from 42.5 to 49.7 ps at WC with the coarser delay step,
  inside every rule.
- The views carry no arc between the two clock pins, so the chip checks the skew between
  them itself. No mirrored copy of the block has been placed, routed or checked, and the
  chip's flat timing of eight copies has not been run.

## Release 1.1

Release 1.1 is the build of run r23, a clean-checkout `make signoff` of commit 564bc10,
which ended with SIGNOFF PASS and every own script passing. On the same build,
`signoff run signoff/ludlow_dpd.toml --release` ended with SIGNOFF PASS (31 passed; frozen,
antenna and levels not applicable). Every stage database of r23 is byte for byte that of
run r22, whose `--record` run renewed `runs/signoff.csv`. The commits after
564bc10 add the run record, the pictures and the documents, and change no stage's
input. The hand-off items and the commands that build them are those of release 1.0
below.

What changed against release 1.0:

- The budget: `axi_clk` may reach a copy's pin up to 20 ps earlier or later than
  `core_clk`, at every corner and in both modes, in place of the 2.5 ps early to 7.1 ps
  late that release 1.0 left (*Ludlow-DPD specification*, section Clock pins and skew;
  review row I6).
- The constraints: both modes carry the skew as inter-clock uncertainty in both
  directions, for setup and for hold, on top of each clock's own 3% setup and 8 ps hold
  uncertainty. Scan shift defines the tester's clock at each pin as a clock of its own
  (`test_clk`, `test_axi_clk`) with the same waveform, and counts each port from the
  clock of the registers that it meets. Timed so, the release 1.0 database misses hold
  by up to 11.5 ps at FF (run r21).
- The hold cells: the flow's hold repairs read the same constraints and buffered the
  crossing paths: 2,117 hold buffers against 2,056, and 52,823 cells against 52,752.
  The crossing paths now meet hold by at least +8.2 ps (FF) and setup by at least
  +40.1 ps (SS) with the skew in. No RTL changed.
- The views: the LEF states `SYMMETRY X Y`, so a placer offers exactly R0, MX, MY and
  R180, and the Liberty views, renewed, carry each clock's clock-tree path attributes.
- The notes: *Ludlow-DPD integration notes* give the budget and the crossing paths'
  slack per direction and corner (section Skew between the clock pins), and drop the
  r10 figure of OpenROAD's model writer.

What release 1.1 leaves open:

- Power, the static drop, the SRAM clock lead and every path through an SRAM rest on
  the typical-only SRAM views and are estimates.
- Review rows I1 and I2 (the reset windows at the slave) remain listed misses, as in
  release 1.0.
- Mutant 96 survives and mutant 14 cannot be caught at M = 2, as in release 1.0.
- Hold at FF is +6.9 ps, 0.9 ps above the design margin (`u_forward.g_stage[2]` to
  `g_stage[3]`, not a crossing path), and the worst data slew is 303.4 ps at SS against
  the 320 ps limit.
- The views carry no arc between the two clock pins, so the chip checks the skew between
  them itself, from its own clock arrivals at each copy's pins.
- No mirrored copy of the block has been placed, routed or checked, and the chip's
  flat timing of eight copies has not been run.

## Release 1.0

Release 1.0 is the build of run r20, a clean-checkout `make signoff` of commit
79750e4, which ended with SIGNOFF PASS and every own script passing. The commits that
followed it within release 1.0 add the run records, the pictures and the documents, and
change no stage's input. Release 1.1 changes the constraints, the flow and the views,
and release 1.0 stays buildable from commit 79750e4.
On the same build, `signoff run signoff/ludlow_dpd.toml --release` ended with SIGNOFF
PASS (31 passed; frozen, antenna and levels not applicable). The views and the record
that r20 compared come from run r19, a clean-checkout `make signoff` of commit 7dae1b5
with the same stage inputs, which also ended with SIGNOFF PASS
(`runs/r18_r20_end_straps.rst`). Release 1.0 replaces the build of r16 that the
previous landing named, since the end straps change the supply pins of the abstract.

| Hand-off item | Where | Built by |
|---|---|---|
| GDS | `build/ludlow_dpd/views/ludlow_dpd.gds` | `make views` |
| LEF abstract | `views/ludlow_dpd.lef` (committed) | `make views`, `make views-commit` |
| Liberty at SS, TT and FF | `views/ludlow_dpd_SS.lib`, `_TT.lib`, `_FF.lib` (committed) | `make views`, `make views-commit` |
| Netlist | `build/ludlow_dpd/views/ludlow_dpd.v` | `make views` |
| SPEF | `build/ludlow_dpd/views/ludlow_dpd.spef` | `make views` |
| SDC of both modes | `build/ludlow_dpd/views/ludlow_dpd_func.sdc`, `ludlow_dpd_scan_shift.sdc` | `make views` |
| Slice report | `build/ludlow_dpd/final_displacement.txt` | `make slices-final` |
| Run records | `runs/`, with the sign-off figures in `runs/signoff.csv` | `signoff run signoff/ludlow_dpd.toml --record` |

`make signoff` builds all of them from a clean checkout and runs the own checks and
`signoff`. What the release leaves open:

- Power, the static drop, the SRAM clock lead and every path through an SRAM rest on
  the typical-only SRAM views and are estimates.
- The reset windows that remain (review rows I1 and I2) are misses against the
  requirement that no port accepts a transfer while the logic behind it is in reset:
  a transfer accepted at the AXI edge at which the core reset falls reaches a core in
  reset and gets SLVERR, and a transfer accepted at the first AXI edge that samples
  `axi_rst_n` low is abandoned by the slave's reset without a response. In both the
  logic behind the port is still out of reset at the accepting edge.
- Mutant 96 (the engine's `delta_issue` stuck at 1) survives: it changes only the
  multipliers' power. A white-box assertion of its purpose (the multipliers' operand
  registers load only when a delta is issued) catches it in a simulation of its own,
  but `signoff`'s design check refuses a bench that reaches inside the design, and the
  mutated design that `signoff` simulates is written by Yosys without the RTL's
  assertions, so no assertion in the RTL can catch it either. `signoff`'s equivalence
  proof finds an output of its model that differs in the first frame, and its analysis of where the change
  spreads ends undecided at its 16 s CPU limit, which `patience` does not raise (tried
  at 20). The mutants stay at their bars.
- Mutant 14 of the mutant draw (bit 19 of `kept` stuck at 0 in the OR of `fits`, in
  the rounding of the carrier's imaginary tap sum) cannot be caught at M = 2, because
  no input reaches it. Bit 19 of `kept` is bit 27 of the tap sum, which at M = 2
  always equals the sign bit, bit 20 of `kept` (*Ludlow-DPD specification*, section
  Tap sum), so the OR gives the same result with the bit stuck. `signoff`'s analysis
  of where the change spreads ends close to its time limit, so the mutant is set
  aside in some runs and survives in others. The mutants stay at their bars either
  way.
- One figure of the integration notes stays from r10: the arc error of OpenROAD's
  model writer, which the current views no longer use.
- The slowest clock edges are at gated registers (43.4 ps at TT against the 60 ps
  limit, 26.0 ps in r10), because each gate now drives up to 16 registers straight.
- No mirrored copy of the block has been placed, routed or checked, and the chip's
  flat timing of eight copies has not been run.

## Tools

The project needs the machine's `signoff` command (the sign-off checker, read
`signoff help`), Yosys with its built-in `read_slang`, OpenROAD and OpenSTA,
Verilator, Icarus Verilog, KLayout with its Python module, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and, for `make model` only, Debian's rumur.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: synthesis, floorplan, placement, the own floorplan, SLVT and utilization checks, `signoff --early` on the placed database, then `signoff run --only lock,design,bench,coverage,mutants` |
| `make report image` | the flow through repair, with the timing summary and a picture |
| `make cells` | synthesis at M = 2 and M = 3 |
| `make model` | the Murphi models (outside CI) |
| `make views` | the hand-off views in `build/ludlow_dpd/views/`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of both modes |
| `make views-check` | each Liberty view against the flat timing of the final database at its corner |
| `make crossings` | the paths between the two clocks, per direction and check, in both modes at WC, TC and BC |
| `make spares` | the spare cells of the final database: by type and cluster, the farthest cell, ties, open outputs, scan chains and reach (`build/ludlow_dpd/final_spares.txt`) |
| `make views-commit` | copies the LEF and Liberty views into `views/` |
| `make signoff` | every stage to GDS, the views, the own scan shift, reset, SLVT, slice, spare, clock and crossing scripts, and the full `signoff` run |

`.ci/run` installs what it needs and runs `make ci`. Build products go to `build/`.
