# Ludlow-DPD

Ludlow-DPD is the dual-input Doherty digital predistorter of one transmit chain. It
takes the transmit stream from crest-factor reduction, splits it into a carrier drive
and a peaking drive, predistorts both with a memory polynomial indexed by the signal
envelope, and adapts the coefficients by LMS from the combined feedback of the
observation receiver. The block is hardened as one flat ASAP7 macro, `ludlow_dpd`, at
1228.8 MHz with six SRAM macros, and the transmitter chip places eight copies.

![Routed layout](runs/r08_final.png)

The design is described in the *Ludlow-DPD specification*, its ports and registers in
*Ludlow-DPD interface*, the chip team's view in *Ludlow-DPD integration notes*, the
protocol checks in *Ludlow-DPD protocol models* and the review findings in
*Ludlow-DPD design review*, all under `doc/`. The runs are recorded in `runs/`.

## Status

The block is **not signed off at this commit**. The last SIGNOFF PASS is run r10, a
clean-checkout `make signoff` of commit b1cdb02, whose RTL is the frozen RTL of commit
3f5abc0. Since then the RTL has changed for review rows I1 and I2 (below), the ECO
balances the clock tree again on the extracted routes and repairs with larger margins,
and `signoff` has a fault for every own script. The clean-checkout `make signoff` of
commit 6aa8e55 (run r11) failed: setup at the slow corner missed by 15.6 ps at one
endpoint in the flow's final report, and the incremental detailed route of the ECO
ended with 3 router violations. `runs/r11_tree_balance_resets.rst` gives the sign-off
verdict and the causes found, and Open work lists what is left.

The RTL was frozen at commit 3f5abc0 (*Ludlow-DPD specification*, section RTL freeze):
47,388 synthesized cells in 6,524.7 um² of cell area, 7,724.6 um² of macros, and a
2:1 outline at 54.19% starting utilization, with a core of 232.200 x 116.100 um and a
die of 240.840 x 120.420 um. The die area is now a locked limit. One change followed
the freeze, with the requirement that no port accepts a transfer while the logic
behind it is in reset and review rows I1 and I2 as its reason: the second flop of the
core reset tree runs on `axi_clk`, so that the core enters and leaves reset only at
AXI edges, and READY also reads the AXI reset port and the first flop of each reset
tree. It adds one gate (47,389 cells). The block is flat, so `signoff` times it as
one netlist and its timing is already the flat timing of the block; there is no
hierarchy script.

## Targets and results

The table gives run r10 (commit b1cdb02, SIGNOFF PASS, frozen RTL) and run r11
(commit 6aa8e55, the RTL with the reset change). A dash means that the run did not
produce the figure.

| Target | Specification | r10 | r11 |
|---|---|---|---|
| Setup at SS (0.63 V, 100 C), 5% OCV, 3% uncertainty | slack >= 0, design margin 10 ps | +3.4 ps | -15.6 ps at 1 endpoint (fails) |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0, design margin 6 ps | +6.6 ps SS, +3.6 ps FF (func); +2.9 ps SS (scan shift) | +12.2 ps SS, +12.4 ps FF (func); +8.3 ps SS, +5.8 ps FF (scan shift) |
| Port budgets (tx 285 ps, fb 410 ps, drives 325 ps, AXI 900 ps) | met, port registers within 40.7 ps of the core_clk mean | 22.2 ps | 10.4 ps (own clock report, BC) |
| Latency, both outputs | <= 17 cycles, equal | 12 and 12 | 12 and 12 (bench on the RTL) |
| Forward throughput | 1 sample per cycle | 1.0 | 1.0 (bench on the RTL) |
| Engine cycles per captured sample | <= 2M+3 = 7 | 7.0 | 7.0 (bench on the RTL) |
| Memory depth M | 2 or 3, nearest 50,000 placed cells | M = 2, 53,164 cells | M = 2, 56,326 cells |
| SLVT share | <= 25% of cells | 3.19% | 4.27% |
| Starting utilization | 54% | 54.19% | 53.8% of cells and macros before the taps, as in r10 |
| Die area | <= 29,002 um² (240.840 x 120.420 um) | 29,001.95 um² | 29,001.95 um² (goal met) |
| Routing layers | signal M1 to M7, power M8 and M9 | signal on M2 to M7, grid on M1, M2, M8, M9 | signal on M2 to M7; 3 router markers on M1 at ECO cells (fails) |
| Static IR drop | <= 3% per rail | 2.10% VDD, 1.28% VSS (estimate) | 1.69% VDD, 1.63% VSS (estimate) |
| Slice registers | <= 2 um from site after routing | 1.350 um | 1.350 um |
| Clock-pin slew at TT | <= 60 ps | 26.0 ps | 25.4 ps |
| axi_clk to core_clk mean | within 30 ps at every corner | +11.0 / +1.9 / -5.1 ps | -2.5 / -11.6 / -18.6 ps |
| SRAM clock lead at the fast corner | >= 40 ps ahead of the core_clk mean | 51.7 to 57.2 ps (estimate) | 51.4 to 57.1 ps (estimate) |
| DRC | no marker beyond a stock block's | 0 | 30 markers in 4 rules that stock blocks do not break, at ECO cells (fails) |
| Scan shift, eight chains | every chain flushes | 793 x 7 and 104 flops | 793 x 6, 792 and 105 flops |
| Four-state reset simulation | no unknown control output | passes | passes |

Power (63.7 mW on the workload in r10), the drop and every path through an SRAM rest
on the typical-only SRAM views and are estimates.

## Open work

- Sign-off at this commit: run r11 failed (see Status). Its causes, found in the
  run's reports: the tree stage's balance, changed to round to the nearest delay step,
  raised its own target in every pass and left the `core_clk` mean at 457.8 ps at
  the slow corner against 384.4 ps in r10, which costs every path between subtrees
  about a tenth of the extra latency in on-chip variation; and the ECO's hold repair,
  now aimed at 10 ps, put a `BUFx2` on a long wire ahead of a stage 7 register of the
  splitter, which is the failing endpoint. The rounding is taken back at this commit;
  no run has built it yet.
- Design margins (*Ludlow-DPD specification*, section Routed timing): setup 10 ps at
  SS, and hold 6 ps at SS and FF in both modes, are not met by any run. On r10's
  routed database the ECO's clock balance and margins gave setup +5.4 ps and hold
  +6.8 ps (SS, both modes) and +5.8 ps (FF) at sign-off, in a trial outside `make`.
  The worst setup paths run between subtrees that part at the clock root (the gain
  registers of the forward path to the stage 8 products), and about 40 ps of their
  clock path is on-chip variation on the non-common tree.
- Liberty views: `write_timing_model` builds each output arc from the latest arrival
  only and scales it by the driving cell alone, which put the earliest output change
  up to 20.6 ps late and the latest up to 11.7 ps early (review row I4). The views now
  take their port arcs from STA's earliest and latest arrivals and slews at the ports,
  as tables over clock transition and load (`flow/views_liberty.py`), and `make
  views-check` runs inside `make signoff`. On r10's database, rebuilt in a separate
  build, the check passed at SS, TT and FF with every slack within 0.01 ps of the
  flat timing; no run of this commit's flow has checked it. The views are not yet
  committed under `views/` nor named under `[[rebuilt]]`, since they must come from
  a signed-off run, and the changed-arc fault stays pending until a full run judges
  it.
- The reset windows that remain (review rows I1 and I2): a transfer accepted at the
  AXI edge at which the core reset falls reaches a core in reset and gets SLVERR, and
  a transfer accepted at the first AXI edge that samples `axi_rst_n` low is abandoned
  by the slave's reset without a response. In both the logic behind the port is still
  out of reset at the accepting edge.
- Mutant 96 (formerly 95, the engine's `delta_issue` stuck at 1) survives: it changes
  only the multipliers' power. A white-box assertion of its purpose (the multipliers'
  operand registers load only when a delta is issued) catches it in a simulation of
  its own, but `signoff`'s design check refuses a bench that reaches inside the
  design, so the assertion is not in the bench.
- Mutant 14 of the mutant draw (bit 19 of `kept` stuck at 0 in the OR of `fits`, in
  the rounding of the carrier's imaginary tap sum) cannot be caught at M = 2, because
  no input reaches it. Bit 19 of `kept` is bit 27 of the tap sum, which at M = 2
  always equals the sign bit, bit 20 of `kept` (*Ludlow-DPD specification*, section
  Tap sum), so the OR gives the same result with the bit stuck. `signoff`'s analysis
  of where the change spreads ends close to its time limit, so the mutant is set
  aside in some runs of this commit and survives in others. The mutants stay at
  their bars either way.
- Static drop: in r10 the worst VDD point is the clock buffer `clkbuf_regs_0_`, a
  `BUFx12f` that draws 35 times the median cell's power, 2.75 um from the nearest M9
  strap on a 18 nm M2 rail. Within 10 um of it the power density is half the block's
  average, so the drop there comes from the rail between the buffer and the stacked
  via rather than from crowded logic. The grid was not changed.
- Power, the static drop, the SRAM clock lead and every path through an SRAM rest on
  the typical-only SRAM views and are estimates.
- Release 1.0 is not made: it needs a clean-checkout SIGNOFF PASS with `make
  views-check` inside `make signoff`, and `signoff run --release` on that build.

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
| `make views-commit` | copies the LEF and Liberty views into `views/` |
| `make signoff` | every stage to GDS, the views, the own scan shift, reset, SLVT, slice and clock scripts, and the full `signoff` run |

`.ci/run` installs what it needs and runs `make ci`. Build products go to `build/`.
